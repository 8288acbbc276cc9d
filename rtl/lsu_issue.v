// Issue stage: region check, forwarding decision, stalls and allocation.
module lsu_issue (
  input  wire        clk,
  input  wire        rst_n,

  // head of the request port
  input  wire        head_valid,
  input  wire [1:0]  head_thread,
  input  wire [1:0]  head_op,
  input  wire [1:0]  head_size,
  input  wire        head_signed,
  input  wire [31:0] head_addr,
  input  wire [63:0] head_wdata,
  input  wire [4:0]  head_rd,
  input  wire        head_last,
  input  wire        head_fault,
  input  wire        head_merge,
  input  wire        head_seq,
  input  wire [25:0] head_block,
  input  wire [2:0]  piece_first_dw,
  input  wire [2:0]  piece_beats_m1,
  input  wire [4:0]  piece_index,
  input  wire [3:0]  pop_count,
  input  wire        piece_last,
  output wire        issue_take,
  output wire        store_fault,      // a store or push beat dropped on an access fault

  // region table
  input  wire        lookup_hit,
  input  wire        lookup_read,
  input  wire        lookup_write,
  input  wire        lookup_device,
  input  wire [3:0]  lookup_id,
  input  wire        apply_pending,
  output wire        apply_done,

  // store-buffer tags
  output wire [3:0]  op_bytes,
  input  wire [31:0] fwd_hit,
  input  wire [31:0] fwd_cover,
  input  wire        pop_overlap,
  input  wire [31:0] below_tail,
  input  wire [4:0]  sb_tail,
  input  wire        sb_full,
  input  wire        sb_empty,
  input  wire [3:0]  thread_busy,
  output wire        alloc_en,
  output wire        alloc_open,
  output wire [15:0] alloc_mask,
  output wire [3:0]  alloc_strb,
  output wire        merge_en,
  output reg  [4:0]  open_entry,
  output wire        close_en,

  // tracker
  output wire        op_write,
  input  wire        choice_none,
  input  wire        rd_full,
  input  wire        rd_empty,
  input  wire [15:0] wr_busy,
  output wire        rd_alloc,
  output wire [5:0]  rd_alloc_slot,
  output wire [10:0] rd_alloc_info,

  // store-buffer data
  output wire        wr_en,
  output wire [7:0]  wr_row,
  output wire [63:0] wr_data,
  output wire [7:0]  wr_strb,
  output wire        fwd_rd_en,
  output wire [7:0]  fwd_rd_row,
  output reg         fwd_used,         // the forwarding read of three cycles ago was used

  // forwarding path
  output wire        issue_fwd_valid,
  output wire [5:0]  issue_fwd_slot,

  // ROB
  output wire        alloc_rob,
  output wire [3:0]  alloc_count,
  output wire        alloc_fault,
  output wire        alloc_pop_done,
  input  wire [23:0] rob_tail,
  input  wire [27:0] rob_space,

  // AR
  output wire        ar_valid,
  input  wire        ar_ready,
  output wire [31:0] ar_addr,
  output wire [7:0]  ar_len,
  output wire [2:0]  ar_size,
  output wire [3:0]  ar_cache
);

  // OPERATION DECODE
  wire is_load = head_op == 2'd0;
  wire is_store = head_op == 2'd1;
  wire is_push = head_op == 2'd2;
  wire is_pop = head_op == 2'd3;
  wire is_read = ~head_op[0] ^ head_op[1];
  wire continues = is_push & head_merge;
  wire new_piece = is_store | (is_push & ~head_merge);

  assign op_write = ~is_read;

  reg open_valid;                      // push piece in the store buffer is open
  reg open_dropped;                    // the open piece faulted and has no entry
  reg seq_open;                        // push sequence without its last beat

  // FAULTS
  wire region_fault = ~lookup_hit | (is_read ? ~lookup_read : ~lookup_write) | (~lookup_device & choice_none);
  wire fault = head_fault | (continues ? open_dropped : region_fault);

  // FORWARDING SELECT
  // The youngest entry is the highest index below the tail, else the highest index above it.
  assign op_bytes = head_size[1] ? 4'b1111 : (head_size[0] ? {head_addr[1], head_addr[1], ~head_addr[1], ~head_addr[1]}
                                                            : (4'b0001 << head_addr[1:0]));

  wire [31:0] hit_low = fwd_hit & below_tail;
  wire [31:0] above_all;
  wire [31:0] above_low;

  genvar e;
  generate
    for (e = 0; e < 31; e = e + 1) begin : g_above
      assign above_all[e] = |fwd_hit[31:e+1];
      assign above_low[e] = |hit_low[31:e+1];
    end
  endgenerate

  assign above_all[31] = 1'b0;
  assign above_low[31] = 1'b0;

  wire        any_low = |hit_low;
  wire [31:0] youngest = any_low ? (hit_low & ~above_low) : (fwd_hit & ~above_all);
  wire        fwd_any = |fwd_hit;
  wire        covered = |(youngest & fwd_cover);
  reg  [4:0]  fwd_entry;
  integer i;

  always @(*) begin
    fwd_entry = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      fwd_entry = fwd_entry | ({5{youngest[i]}} & i[4:0]);
    end
  end

  // STALLS
  wire [6:0] space = rob_space[7*head_thread +: 7];
  wire [2:0] count_m1 = is_load ? 3'd0 : piece_beats_m1;

  wire stall_apply = apply_pending & ~(is_push & head_seq);
  wire stall_sb = new_piece & sb_full;
  wire stall_read = is_read & (rd_full | ~ar_ready | (space <= {4'd0, count_m1}));
  wire stall_fwd = is_load & fwd_any & ~covered;
  wire stall_pop = is_pop & pop_overlap;
  wire stall_device = is_read & lookup_hit & lookup_device & (thread_busy[head_thread] | wr_busy[lookup_id]);

  wire fire = head_valid & ~(stall_apply | stall_sb | stall_read | stall_fwd | stall_pop | stall_device);
  wire forward = fire & is_load & fwd_any & ~fault;
  wire mem_read = fire & is_read & ~fault & ~(is_load & fwd_any);

  assign issue_take = fire;
  assign store_fault = fire & ~is_read & fault;
  assign apply_done = apply_pending & ~seq_open & rd_empty & sb_empty;

  // ROB AND FORWARDING
  wire [5:0] slot = rob_tail[6*head_thread +: 6];

  assign alloc_rob = fire & is_read;
  assign alloc_count = {1'b0, count_m1} + 4'd1;
  assign alloc_fault = fault;
  assign alloc_pop_done = is_pop & piece_last;
  assign issue_fwd_valid = forward;
  assign issue_fwd_slot = slot;

  // Read the forwarding copy whenever a load sees a match, so the SRAM enable does not wait for the
  // full stall decision. Only a read that forwards is marked as used.
  assign fwd_rd_en = head_valid & is_load & fwd_any;
  assign fwd_rd_row = {fwd_entry, head_addr[5:3]};

  reg used1;
  reg used2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used1 <= 1'b0;
      used2 <= 1'b0;
      fwd_used <= 1'b0;
    end else begin
      used1 <= forward;
      used2 <= used1;
      fwd_used <= used2;
    end
  end

  // READ ALLOCATION AND AR
  assign rd_alloc = mem_read;
  assign rd_alloc_slot = slot;
  assign rd_alloc_info = is_pop ? {1'b0, piece_last, pop_count, piece_index} : {head_addr[2:0], head_signed, head_size, head_rd};

  assign ar_valid = mem_read;
  assign ar_addr = is_load ? head_addr : {head_block, piece_first_dw, 3'b000};
  assign ar_len = {5'd0, count_m1};
  assign ar_size = is_load ? {1'b0, head_size} : 3'd3;
  assign ar_cache = lookup_device ? 4'b0000 : 4'b0011;

  // STORE ALLOCATION
  wire [15:0] word_bit = 16'd1 << head_addr[5:2];
  wire [15:0] dword_bits = 16'd3 << {head_addr[5:3], 1'b0};
  wire [15:0] push_mask = head_size[0] ? dword_bits : word_bit;

  assign alloc_en = fire & new_piece & ~fault;
  assign alloc_open = is_push & ~head_last;
  assign alloc_mask = is_push ? push_mask : word_bit;
  assign alloc_strb = is_push ? 4'b1111 : op_bytes;
  assign merge_en = fire & continues & ~fault;

  wire close_other = head_valid & open_valid & ~continues;
  wire close_last = fire & continues & head_last;

  assign close_en = (close_other | close_last) & ~open_dropped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_dropped <= 1'b0;
      seq_open <= 1'b0;
      open_entry <= 5'd0;
    end else begin
      if (fire & new_piece & is_push) begin
        open_valid <= ~head_last;
        open_dropped <= fault;
        open_entry <= sb_tail;
      end else if (close_other | close_last) begin
        open_valid <= 1'b0;
      end
      if (fire & is_push) begin
        seq_open <= ~head_last;
      end else if (head_valid & ~(is_push & head_seq)) begin
        seq_open <= 1'b0;
      end
    end
  end

  // STORE DATA
  // Data is replicated across the lanes and the strobes pick the written bytes, so no shifter is needed.
  wire [63:0] new_data = head_size[1] ? (head_size[0] ? head_wdata : {2{head_wdata[31:0]}})
                                      : (head_size[0] ? {4{head_wdata[15:0]}} : {8{head_wdata[7:0]}});
  wire [7:0]  new_strb = head_size[1] ? (head_size[0] ? 8'hff : (head_addr[2] ? 8'hf0 : 8'h0f))
                                      : (head_size[0] ? (8'h03 << {head_addr[2:1], 1'b0}) : (8'h01 << head_addr[2:0]));

  // Consecutive push beats into one doubleword rewrite the row with both halves, because a row
  // write always replaces the whole codeword.
  reg         row_valid;
  reg  [2:0]  row_dw;
  reg  [63:0] row_data;
  reg  [7:0]  row_strb;

  wire        row_same = merge_en & row_valid & (row_dw == head_addr[5:3]);
  wire [63:0] lane_mask;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_lane
      assign lane_mask[8*b +: 8] = {8{new_strb[b]}};
    end
  endgenerate

  assign wr_en = alloc_en | merge_en;
  assign wr_row = {merge_en ? open_entry : sb_tail, head_addr[5:3]};
  assign wr_data = row_same ? ((new_data & lane_mask) | (row_data & ~lane_mask)) : new_data;
  assign wr_strb = row_same ? (row_strb | new_strb) : new_strb;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (wr_en) begin
      row_valid <= is_push & ~head_last;
    end else if (close_other) begin
      row_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (wr_en) begin
      row_dw <= head_addr[5:3];
      row_data <= wr_data;
      row_strb <= wr_strb;
    end
  end

endmodule
