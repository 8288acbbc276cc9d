// Read entries, ID table with per-ID order, ID choice, and R and B matching.
module lsu_tracker (
  input  wire         clk,
  input  wire         rst_n,

  // operation in issue
  input  wire [1:0]   op_thread,
  input  wire [25:0]  op_block,
  input  wire         op_write,
  input  wire         op_device,
  input  wire [3:0]   op_device_id,
  input  wire [15:0]  device_ids,
  input  wire         wr_match,
  input  wire [3:0]   wr_match_id,
  output wire [3:0]   choice_id,
  output wire         choice_none,     // every ID belongs to a device region
  output wire         rd_wait,         // youngest outstanding read of the thread in the block
  output wire [4:0]   rd_wait_entry,
  output wire         rd_full,
  output wire         rd_empty,
  output wire [15:0]  rd_busy,         // after this cycle's last R beat
  output wire [15:0]  wr_busy,         // after this cycle's B response

  // allocation at issue
  input  wire         rd_alloc,
  input  wire [5:0]   rd_alloc_slot,
  input  wire         rd_alloc_pop,
  input  wire [10:0]  rd_alloc_info,   // load {offset, signed, size, rd}, pop {last piece, count, index}
  input  wire         wr_alloc,

  // write order from the drain
  input  wire         send_en,
  input  wire [4:0]   send_entry,
  input  wire [3:0]   send_id,

  // R and B port registers
  input  wire         r_valid,
  output wire         r_ready,
  input  wire         r_from_skid,
  input  wire [3:0]   r_skid_id,
  input  wire [3:0]   r_port_id,
  input  wire [63:0]  r_data,
  input  wire [7:0]   r_check,
  // Bit 1 of a response marks SLVERR and DECERR alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   r_resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         r_last,
  input  wire         b_valid,
  output wire         b_ready,
  input  wire [3:0]   b_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   b_resp,
  /* verilator lint_on UNUSEDSIGNAL */

  // R beat into the ROB
  output wire         rbeat_valid,
  input  wire         rbeat_ready,
  output wire [1:0]   rbeat_thread,
  output wire [5:0]   rbeat_slot,
  output wire [63:0]  rbeat_data,
  output wire [7:0]   rbeat_check,
  output wire [23:0]  rbeat_desc,
  output wire         rbeat_error,

  // completions
  output wire [31:0]  wr_complete,     // one-hot store-buffer entry completed by the B response
  output wire         wr_error,
  output wire         rd_free,
  output wire [4:0]   rd_free_entry
);

  // READ ENTRIES
  reg  [31:0]  rvalid;
  reg  [31:0]  ryoung;                 // youngest read of its thread and block
  wire [127:0] rid_q;
  wire [63:0]  rthread_q;
  wire [191:0] rslot_q;
  wire [31:0]  rpop_q;
  wire [351:0] rinfo_q;
  wire [159:0] rnext_q;
  reg  [31:0]  rnext_valid;

  // ID TABLE
  reg  [95:0]  rcount;                 // 16 x 6 bits
  reg  [95:0]  wcount;
  reg  [79:0]  rhead_ptr;              // 16 x 5 bits
  reg  [79:0]  rtail_ptr;
  reg  [15:0]  rlist;                  // ID has an outstanding read
  reg  [79:0]  whead_ptr;
  reg  [79:0]  wtail_ptr;
  reg  [15:0]  wlist;                  // ID has a sent write without response
  reg  [159:0] wnext_q;
  reg  [31:0]  wnext_valid;

  // R MATCH
  // Both candidate IDs are looked up before the port's select, which then picks the entry.
  wire [3:0]  r_id = r_from_skid ? r_skid_id : r_port_id;
  wire [4:0]  r_skid_entry = rhead_ptr[5*r_skid_id +: 5];
  wire [4:0]  r_port_entry = rhead_ptr[5*r_port_id +: 5];
  wire [4:0]  r_entry = r_from_skid ? r_skid_entry : r_port_entry;
  wire        r_listed = r_from_skid ? rlist[r_skid_id] : rlist[r_port_id];
  wire        r_hit = r_valid & r_listed;
  wire        r_take = r_hit & rbeat_ready;
  wire        r_free = r_take & r_last;
  wire [31:0] r_sel = 32'd1 << r_entry;
  wire [31:0] freeing = {32{r_free}} & r_sel;
  wire [15:0] rdec = {15'd0, r_free} << r_id;

  wire [5:0]  sel_slot = rslot_q[6*r_entry +: 6];
  wire        sel_pop = rpop_q[r_entry];
  wire [10:0] sel_info = rinfo_q[11*r_entry +: 11];

  assign r_ready = r_hit ? rbeat_ready : 1'b1;
  assign rbeat_valid = r_hit;
  assign rbeat_thread = rthread_q[2*r_entry +: 2];
  assign rbeat_slot = sel_slot;
  assign rbeat_data = r_data;
  assign rbeat_check = r_check;
  assign rbeat_error = r_resp[1];
  assign rd_free = r_free;
  assign rd_free_entry = r_entry;

  // R DESCRIPTOR
  wire [4:0] index0 = sel_info[4:0];
  wire [4:0] index1 = index0 + 5'd1;
  wire [3:0] pop_regs = sel_info[8:5];
  wire       we0 = ~index0[4] & (index0[3:0] < pop_regs);
  wire       we1 = ~index1[4] & (index1[3:0] < pop_regs);

  function [4:0] pop_reg;
    input [3:0] index;
    begin
      case (index)
        4'd0: pop_reg = 5'd1;
        4'd1: pop_reg = 5'd8;
        4'd2: pop_reg = 5'd9;
        default: pop_reg = {1'b0, index} + 5'd15;
      endcase
    end
  endfunction

  assign rbeat_desc = sel_pop ? {4'd0, 1'b1, sel_info[9] & r_last, 3'd0, 1'b0, 2'd2, we1, pop_reg(index1[3:0]), we0, pop_reg(index0[3:0])}
                              : {6'd0, sel_info[10:5], 6'd0, 1'b1, sel_info[4:0]};

  // SAME BLOCK READS
  wire [31:0] rmatch;
  wire [31:0] ralloc_sel;
  wire [31:0] rfirst;
  reg  [4:0]  ralloc_entry;
  wire [15:0] rlist_after;
  wire [15:0] wlist_after;

  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_read
      reg [3:0]  id_r;
      reg [1:0]  thread_r;
      reg [25:0] block_r;
      reg [5:0]  slot_r;
      reg        pop_r;
      reg [10:0] info_r;
      reg [4:0]  next_r;

      assign rmatch[e] = rvalid[e] & ~freeing[e] & (thread_r == op_thread) & (block_r == op_block);

      always @(posedge clk) begin
        if (ralloc_sel[e]) begin
          id_r <= choice_id;
          thread_r <= op_thread;
          block_r <= op_block;
          slot_r <= rd_alloc_slot;
          pop_r <= rd_alloc_pop;
          info_r <= rd_alloc_info;
        end else if (r_take & r_sel[e]) begin
          slot_r <= slot_r + 6'd1;
          info_r[4:0] <= info_r[4:0] + {3'd0, pop_r, 1'b0};
        end
        if (rd_alloc & rlist_after[choice_id] & (rtail_ptr[5*choice_id +: 5] == e)) begin
          next_r <= ralloc_entry;
        end
      end

      assign rid_q[4*e +: 4] = id_r;
      assign rthread_q[2*e +: 2] = thread_r;
      assign rslot_q[6*e +: 6] = slot_r;
      assign rpop_q[e] = pop_r;
      assign rinfo_q[11*e +: 11] = info_r;
      assign rnext_q[5*e +: 5] = next_r;
    end
  endgenerate

  wire [31:0] wait_vec = rmatch & ryoung;
  reg  [4:0]  wait_index;
  reg  [3:0]  rmatch_id;
  integer i;

  always @(*) begin
    wait_index = 5'd0;
    rmatch_id = 4'd0;
    for (i = 0; i < 32; i = i + 1) begin
      wait_index = wait_index | ({5{wait_vec[i]}} & i[4:0]);
      rmatch_id = rmatch_id | ({4{rmatch[i]}} & rid_q[4*i +: 4]);
    end
  end

  assign rd_wait = |wait_vec;
  assign rd_wait_entry = wait_index;
  assign rd_full = &rvalid;
  assign rd_empty = ~|rvalid;

  // READ ALLOCATION
  wire [31:0] rfree_vec = ~rvalid;
  assign rfirst = rfree_vec & ~(rfree_vec - 32'd1);

  always @(*) begin
    ralloc_entry = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      ralloc_entry = ralloc_entry | ({5{rfirst[i]}} & i[4:0]);
    end
  end

  assign ralloc_sel = {32{rd_alloc}} & rfirst;

  // B MATCH
  wire [4:0]  b_entry = whead_ptr[5*b_id +: 5];
  wire        b_hit = b_valid & wlist[b_id];
  wire [15:0] wdec = {15'd0, b_hit} << b_id;

  assign b_ready = 1'b1;
  assign wr_complete = {32{b_hit}} & (32'd1 << b_entry);
  assign wr_error = b_hit & b_resp[1];

  // LIST STATE AFTER THIS CYCLE'S RESPONSES

  genvar d;
  generate
    for (d = 0; d < 16; d = d + 1) begin : g_list
      assign rlist_after[d] = rlist[d] & ~(rdec[d] & ~rnext_valid[rhead_ptr[5*d +: 5]]);
      assign wlist_after[d] = wlist[d] & ~(wdec[d] & ~wnext_valid[whead_ptr[5*d +: 5]]);
    end
  endgenerate

  // LIST UPDATE
  // Every bit and pointer is written by its own block with one priority order (allocation over
  // free), so the update does not rest on the order of indexed assignments in one block.
  wire [4:0] ralloc_tail = rtail_ptr[5*choice_id +: 5];
  wire [4:0] send_tail = wtail_ptr[5*send_id +: 5];
  wire       ralloc_link = rd_alloc & rlist_after[choice_id];
  wire       send_link = send_en & wlist_after[send_id];

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_entry_flags
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rvalid[k] <= 1'b0;
          rnext_valid[k] <= 1'b0;
          wnext_valid[k] <= 1'b0;
        end else begin
          if (rd_alloc & (ralloc_entry == k))
            rvalid[k] <= 1'b1;
          else if (r_free & (r_entry == k))
            rvalid[k] <= 1'b0;

          if (rd_alloc & (ralloc_entry == k))
            rnext_valid[k] <= 1'b0;
          else if (ralloc_link & (ralloc_tail == k))
            rnext_valid[k] <= 1'b1;

          if (send_en & (send_entry == k))
            wnext_valid[k] <= 1'b0;
          else if (send_link & (send_tail == k))
            wnext_valid[k] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (send_link & (send_tail == k))
          wnext_q[5*k +: 5] <= send_entry;
      end
    end

    for (k = 0; k < 16; k = k + 1) begin : g_id_lists
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rlist[k] <= 1'b0;
          rhead_ptr[5*k +: 5] <= 5'd0;
          rtail_ptr[5*k +: 5] <= 5'd0;
          wlist[k] <= 1'b0;
          whead_ptr[5*k +: 5] <= 5'd0;
          wtail_ptr[5*k +: 5] <= 5'd0;
        end else begin
          if (rd_alloc & (choice_id == k))
            rlist[k] <= 1'b1;
          else if (r_free & (r_id == k) & ~rnext_valid[r_entry])
            rlist[k] <= 1'b0;

          if (rd_alloc & (choice_id == k) & ~rlist_after[k])
            rhead_ptr[5*k +: 5] <= ralloc_entry;
          else if (r_free & (r_id == k) & rnext_valid[r_entry])
            rhead_ptr[5*k +: 5] <= rnext_q[5*r_entry +: 5];

          if (rd_alloc & (choice_id == k))
            rtail_ptr[5*k +: 5] <= ralloc_entry;

          if (send_en & (send_id == k))
            wlist[k] <= 1'b1;
          else if (b_hit & (b_id == k) & ~wnext_valid[b_entry])
            wlist[k] <= 1'b0;

          if (send_en & (send_id == k) & ~wlist_after[k])
            whead_ptr[5*k +: 5] <= send_entry;
          else if (b_hit & (b_id == k) & wnext_valid[b_entry])
            whead_ptr[5*k +: 5] <= wnext_q[5*b_entry +: 5];

          if (send_en & (send_id == k))
            wtail_ptr[5*k +: 5] <= send_entry;
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ryoung <= 32'd0;
    else if (rd_alloc)
      ryoung <= (ryoung & ~rmatch) | rfirst;
  end

  // BUSY COUNTS
  wire [15:0] rinc = {15'd0, rd_alloc} << choice_id;
  wire [15:0] winc = {15'd0, wr_alloc} << choice_id;
  wire [95:0] count_sel = op_write ? wcount : rcount;
  wire [15:0] dec_sel = op_write ? wdec : rdec;
  wire [95:0] count_eff;
  wire [15:0] idle;

  generate
    for (d = 0; d < 16; d = d + 1) begin : g_count
      wire [5:0] rc = rcount[6*d +: 6];
      wire [5:0] wc = wcount[6*d +: 6];
      wire [5:0] sc = count_sel[6*d +: 6];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rcount[6*d +: 6] <= 6'd0;
          wcount[6*d +: 6] <= 6'd0;
        end else begin
          if (rinc[d] & ~rdec[d]) begin
            rcount[6*d +: 6] <= rc + 6'd1;
          end else if (~rinc[d] & rdec[d]) begin
            rcount[6*d +: 6] <= rc - 6'd1;
          end
          if (winc[d] & ~wdec[d]) begin
            wcount[6*d +: 6] <= wc + 6'd1;
          end else if (~winc[d] & wdec[d]) begin
            wcount[6*d +: 6] <= wc - 6'd1;
          end
        end
      end

      assign rd_busy[d] = (rc != 6'd0) & ~((rc == 6'd1) & rdec[d]);
      assign wr_busy[d] = (wc != 6'd0) & ~((wc == 6'd1) & wdec[d]);
      assign count_eff[6*d +: 6] = dec_sel[d] ? (sc - 6'd1) : sc;
      assign idle[d] = (sc == 6'd0) | ((sc == 6'd1) & dec_sel[d]);
    end
  endgenerate

  // ID CHOICE
  // Every pair of normal IDs is compared in parallel, so the freed ID of this cycle only passes a
  // multiplexer and one comparator level before the choice.
  wire [15:0] normal = ~device_ids;
  wire [15:0] idle_normal = idle & normal;
  wire [15:0] idle_below;
  wire [15:0] idle_pick = idle_normal & ~idle_below;
  wire [15:0] fewest;

  assign idle_below[0] = 1'b0;

  generate
    for (d = 1; d < 16; d = d + 1) begin : g_idle
      assign idle_below[d] = |idle_normal[d-1:0];
    end
  endgenerate

  genvar a;
  generate
    for (a = 0; a < 16; a = a + 1) begin : g_fewest
      wire [15:0] beats;
      genvar b;
      for (b = 0; b < 16; b = b + 1) begin : g_pair
        if (b < a) begin : g_lower
          assign beats[b] = ~normal[b] | (count_eff[6*b +: 6] > count_eff[6*a +: 6]);
        end else if (b > a) begin : g_upper
          assign beats[b] = ~normal[b] | (count_eff[6*b +: 6] >= count_eff[6*a +: 6]);
        end else begin : g_self
          assign beats[b] = normal[b];
        end
      end
      assign fewest[a] = &beats;
    end
  endgenerate

  reg [3:0] idle_id;
  reg [3:0] fewest_id;

  always @(*) begin
    idle_id = 4'd0;
    fewest_id = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      idle_id = idle_id | ({4{idle_pick[i]}} & i[3:0]);
      fewest_id = fewest_id | ({4{fewest[i]}} & i[3:0]);
    end
  end

  wire same_block = op_write ? wr_match : (|rmatch);
  wire [3:0] same_id = op_write ? wr_match_id : rmatch_id;

  assign choice_id = op_device ? op_device_id : (same_block ? same_id : (|idle_normal ? idle_id : fewest_id));
  assign choice_none = ~|normal;

endmodule
