// Reorder buffer for read beats, four 64-slot rings under a (96,88) SEC-DED code, retired in order per thread.
module lsu_rob (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        alloc_en,
  input  wire [1:0]  alloc_thread,
  input  wire [3:0]  alloc_count,
  input  wire        alloc_fault,
  input  wire        alloc_pop_done,        // last slot of the allocation ends a pop
  output wire [23:0] rob_tail,
  output wire [27:0] rob_space,

  input  wire        rbeat_valid,
  output wire        rbeat_ready,
  input  wire [1:0]  rbeat_thread,
  input  wire [5:0]  rbeat_slot,
  input  wire [63:0] rbeat_data,
  input  wire [7:0]  rbeat_check,          // check bits of the data alone
  input  wire [23:0] rbeat_desc,
  input  wire        rbeat_error,

  input  wire        res_next_valid,
  input  wire [1:0]  res_next_thread,
  input  wire [5:0]  res_next_slot,
  input  wire [1:0]  res_thread,
  input  wire [5:0]  res_slot,
  input  wire [4:0]  res_rd,
  input  wire [31:0] res_data,
  input  wire        res_fault,
  output reg         res_taken_direct,

  output wire        ret_valid,
  output wire [1:0]  ret_thread,
  output wire [63:0] ret_data,
  output wire [23:0] ret_desc,
  output wire        ret_fault,
  output wire        ret_pop_done,

  input  wire        inj_armed,
  input  wire [1:0]  inj_array,
  input  wire [6:0]  inj_pos0,
  input  wire        inj_en0,
  input  wire [6:0]  inj_pos1,
  input  wire        inj_en1,
  output wire        inj_done_rob,
  output reg         rob_ecc_corr,
  output reg         rob_ecc_uncorr,
  output reg  [7:0]  rob_ecc_row
);

  // RING POINTERS
  reg  [5:0]   head [0:3];
  reg  [5:0]   tail [0:3];
  reg  [6:0]   space [0:3];

  // SLOT STATE
  reg  [255:0] slot_valid;
  reg  [255:0] slot_fault;
  reg  [255:0] slot_last;

  // RETIRE SELECT
  // Round robin over the threads whose head slot holds its beat.
  reg  [1:0]   rr_last;
  wire [3:0]   head_ready;
  reg          sel_valid;
  reg  [1:0]   sel_thread;
  reg  [1:0]   rr_index;

  integer rr_step;

  always @(*) begin
    sel_valid  = 1'b0;
    sel_thread = rr_last;
    rr_index   = rr_last;
    for (rr_step = 4; rr_step >= 1; rr_step = rr_step - 1) begin
      rr_index = rr_last + rr_step[1:0];
      if (head_ready[rr_index]) begin
        sel_valid  = 1'b1;
        sel_thread = rr_index;
      end
    end
  end

  wire [7:0] sel_row = {sel_thread, head[sel_thread]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rr_last <= 2'd0;
    else if (sel_valid)
      rr_last <= sel_thread;
  end

  // RETIRE PIPELINE
  reg        read_valid;
  reg  [1:0] read_thread;
  reg  [7:0] read_row;
  reg        read_fault;
  reg        read_last;
  reg        check_valid;
  reg  [1:0] check_thread;
  reg  [7:0] check_row;
  reg        check_fault;
  reg        check_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_valid  <= sel_valid;
      check_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_thread  <= sel_thread;
    read_row     <= sel_row;
    read_fault   <= slot_fault[sel_row];
    read_last    <= slot_last[sel_row];
    check_thread <= read_thread;
    check_row    <= read_row;
    check_fault  <= read_fault;
    check_last   <= read_last;
  end

  // DIRECT WRITEBACK OF A FORWARDED RESULT
  // Decided a cycle ahead from the forwarding stage before res_*, so that res_taken_direct and
  // rbeat_ready come from flops. The result goes straight to writeback only when its slot is the
  // head of its ring before this cycle's retire, and no retired beat takes the writeback register
  // at the same edge. A beat of its own thread selected this cycle can never match, because a
  // selected head holds its beat and the forwarded slot does not.
  wire [5:0] next_head_of_res = head[res_next_thread] + {5'd0, res_taken_direct && (res_thread == res_next_thread)};
  wire       direct_next = res_next_valid && !read_valid && (res_next_slot == next_head_of_res);
  reg        res_claims_port;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_taken_direct <= 1'b0;
      res_claims_port  <= 1'b0;
    end else begin
      res_taken_direct <= direct_next;
      res_claims_port  <= res_next_valid && !direct_next;
    end
  end

  assign rbeat_ready = !res_claims_port;

  // WRITE STAGE
  // A forwarded result that is not the oldest is stored already extended, as a word load at offset 0.
  wire [23:0] res_desc = {4'd0, 1'b0, 1'b0, 3'd0, 1'b0, 2'd2, 1'b0, 5'd0, 1'b1, res_rd};
  wire        wr_load = res_claims_port || rbeat_valid;
  wire [87:0] wr_payload = res_claims_port ? {res_desc, 32'd0, res_data} : {rbeat_desc, rbeat_data};
  wire [7:0]  wr_row_next = res_claims_port ? {res_thread, res_slot} : {rbeat_thread, rbeat_slot};
  wire        wr_fault_next = res_claims_port ? res_fault : rbeat_error;
  wire        wr_last_next = !res_claims_port && rbeat_desc[18];
  // The code is linear, so a beat's check bits are those of its data, formed at the port, plus those of its
  // descriptor, which is known only after the ID match.
  wire [7:0]  res_check;
  wire [7:0]  desc_check;
  wire [7:0]  wr_check = res_claims_port ? res_check : (rbeat_check ^ desc_check);

  lsu_secded_enc88 u_res_enc (
    .data  ({res_desc, 32'd0, res_data}),
    .check (res_check)
  );

  lsu_secded_enc88 u_desc_enc (
    .data  ({rbeat_desc, 64'd0}),
    .check (desc_check)
  );

  // Positions 96 to 127 shift out of the mask and flip nothing.
  wire [95:0] inj_mask = ({{95{1'b0}}, inj_en0} << inj_pos0) | ({{95{1'b0}}, inj_en1} << inj_pos1);

  assign inj_done_rob = wr_load && inj_armed && (inj_array == 2'd2);

  reg         wr_valid;
  reg  [7:0]  wr_row;
  reg  [95:0] wr_codeword;
  reg         wr_fault;
  reg         wr_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= wr_load;
  end

  always @(posedge clk) begin
    if (wr_load) begin
      wr_row      <= wr_row_next;
      wr_codeword <= inj_done_rob ? ({wr_check, wr_payload} ^ inj_mask) : {wr_check, wr_payload};
      wr_fault    <= wr_fault_next;
      wr_last     <= wr_last_next;
    end
  end

  // ALLOCATION
  // A faulted allocation has no beat to wait for, so its slots are marked ready. The marking is
  // registered first and lands one edge after the issue, to keep the issue decision off the
  // 256 slot flags.
  reg          mark_valid;
  reg          mark_pop_done;
  reg  [1:0]   mark_thread;
  reg  [3:0]   mark_count;
  reg  [5:0]   mark_tail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mark_valid <= 1'b0;
    else
      mark_valid <= alloc_en && alloc_fault;
  end

  always @(posedge clk) begin
    if (alloc_en && alloc_fault) begin
      mark_pop_done <= alloc_pop_done;
      mark_thread   <= alloc_thread;
      mark_count    <= alloc_count;
      mark_tail     <= tail[alloc_thread];
    end
  end

  wire [7:0]   mark_run_base = 8'hff >> (4'd8 - mark_count);
  wire [127:0] mark_run_shift = {120'd0, mark_run_base} << mark_tail;
  wire [63:0]  mark_run = mark_run_shift[63:0] | mark_run_shift[127:64];
  wire [63:0]  mark_run_end = mark_run & ~{mark_run[0], mark_run[63:1]};
  wire [255:0] alloc_fault_mask = mark_valid ? ({192'd0, mark_run} << {mark_thread, 6'd0}) : 256'd0;
  wire [255:0] alloc_last_mask = (mark_valid && mark_pop_done) ? ({192'd0, mark_run_end} << {mark_thread, 6'd0}) : 256'd0;

  // SLOT FLAGS
  wire [255:0] write_onehot = wr_valid ? (256'd1 << wr_row) : 256'd0;
  wire [255:0] retire_onehot = sel_valid ? (256'd1 << sel_row) : 256'd0;
  wire [255:0] flag_update = write_onehot | alloc_fault_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_valid <= 256'd0;
    else
      slot_valid <= (slot_valid & ~retire_onehot) | flag_update;
  end

  always @(posedge clk) begin
    slot_fault <= (slot_fault & ~flag_update) | alloc_fault_mask | (wr_fault ? write_onehot : 256'd0);
    slot_last  <= (slot_last & ~flag_update) | alloc_last_mask | (wr_last ? write_onehot : 256'd0);
  end

  // POINTERS AND SPACE
  genvar ring;
  generate
    for (ring = 0; ring < 4; ring = ring + 1) begin : g_ring
      wire advance = (sel_valid && (sel_thread == ring)) || (res_taken_direct && (res_thread == ring));
      wire take = alloc_en && (alloc_thread == ring);

      assign head_ready[ring] = slot_valid[ring * 64 + head[ring]];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head[ring]  <= 6'd0;
          tail[ring]  <= 6'd0;
          space[ring] <= 7'd64;
        end else begin
          if (advance)
            head[ring] <= head[ring] + 6'd1;
          if (take)
            tail[ring] <= tail[ring] + {2'd0, alloc_count};
          space[ring] <= space[ring] - (take ? {3'd0, alloc_count} : 7'd0) + {6'd0, advance};
        end
      end
    end
  endgenerate

  assign rob_tail  = {tail[3], tail[2], tail[1], tail[0]};
  assign rob_space = {space[3], space[2], space[1], space[0]};

  // BEAT ARRAYS
  wire [95:0] macro_out;
  reg  [95:0] word_q;

  lsu_sram_2p_256x32 u_data_lo (
    .clk     (clk),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_codeword[31:0]),
    .rd_en   (sel_valid),
    .rd_addr (sel_row),
    .rd_data (macro_out[31:0])
  );

  lsu_sram_2p_256x32 u_data_hi (
    .clk     (clk),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_codeword[63:32]),
    .rd_en   (sel_valid),
    .rd_addr (sel_row),
    .rd_data (macro_out[63:32])
  );

  lsu_sram_2p_256x16 u_desc_lo (
    .clk     (clk),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_codeword[79:64]),
    .rd_en   (sel_valid),
    .rd_addr (sel_row),
    .rd_data (macro_out[79:64])
  );

  lsu_sram_2p_256x16 u_desc_hi (
    .clk     (clk),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_codeword[95:80]),
    .rd_en   (sel_valid),
    .rd_addr (sel_row),
    .rd_data (macro_out[95:80])
  );

  always @(posedge clk)
    word_q <= macro_out;

  // CHECK AND CORRECT
  wire corrected;
  wire uncorrectable;

  lsu_secded_dec88 u_dec (
    .data          (word_q[87:0]),
    .check         (word_q[95:88]),
    .data_out      ({ret_desc, ret_data}),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign ret_valid    = check_valid;
  assign ret_thread   = check_thread;
  assign ret_fault    = check_fault || uncorrectable;
  assign ret_pop_done = check_last;

  // ECC EVENTS
  // A slot that faulted at issue or on the bus never uses its data, so it reports nothing.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rob_ecc_corr   <= 1'b0;
      rob_ecc_uncorr <= 1'b0;
    end else begin
      rob_ecc_corr   <= check_valid && !check_fault && corrected;
      rob_ecc_uncorr <= check_valid && !check_fault && uncorrectable;
    end
  end

  always @(posedge clk)
    rob_ecc_row <= check_row;

endmodule
