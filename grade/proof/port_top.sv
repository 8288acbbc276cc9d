module port_top (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         apply_pending,
  input  wire         ar_ready,
  input  wire [31:0]  below_tail,
  input  wire         choice_none,
  input  wire [31:0]  fwd_cover,
  input  wire [31:0]  fwd_hit,
  input  wire         lookup_device,
  input  wire         lookup_hit,
  input  wire [3:0]   lookup_id,
  input  wire         lookup_read,
  input  wire         lookup_write,
  input  wire         pop_overlap,
  input  wire         rd_empty,
  input  wire         rd_full,
  input  wire [31:0]  req_addr,
  input  wire         req_last,
  input  wire [1:0]   req_op,
  input  wire [4:0]   req_rd,
  input  wire [3:0]   req_rlist,
  input  wire         req_signed,
  input  wire [1:0]   req_size,
  input  wire [1:0]   req_thread,
  input  wire         req_valid,
  input  wire [63:0]  req_wdata,
  input  wire [27:0]  rob_space,
  input  wire [23:0]  rob_tail,
  input  wire         sb_empty,
  input  wire         sb_full,
  input  wire [4:0]   sb_tail,
  input  wire [3:0]   thread_busy,
  input  wire [15:0]  wr_busy
);

  wire check_prev_open;
  wire check_seq_open;
  wire [3:0]   alloc_count;
  wire         alloc_en;
  wire         alloc_fault;
  wire [15:0]  alloc_mask;
  wire         alloc_open;
  wire         alloc_pop_done;
  wire         alloc_rob;
  wire [3:0]   alloc_strb;
  wire         apply_done;
  wire [31:0]  ar_addr;
  wire [3:0]   ar_cache;
  wire [7:0]   ar_len;
  wire [2:0]   ar_size;
  wire         ar_valid;
  wire         close_en;
  wire         fwd_rd_en;
  wire [7:0]   fwd_rd_row;
  wire         fwd_used;
  wire [31:0]  head_addr;
  wire [25:0]  head_block;
  wire         head_change;
  wire         head_fault;
  wire         head_last;
  wire         head_merge;
  wire [1:0]   head_op;
  wire [4:0]   head_rd;
  wire         head_seq;
  wire         head_signed;
  wire [1:0]   head_size;
  wire [1:0]   head_thread;
  wire         head_valid;
  wire [63:0]  head_wdata;
  wire [5:0]   issue_fwd_slot;
  wire         issue_fwd_valid;
  wire         issue_take;
  wire         merge_en;
  wire [3:0]   op_bytes;
  wire         op_write;
  wire [4:0]   open_entry;
  wire [2:0]   piece_beats_m1;
  wire [2:0]   piece_first_dw;
  wire [4:0]   piece_index;
  wire         piece_last;
  wire [15:0]  piece_words;
  wire [3:0]   pop_count;
  wire         rd_alloc;
  wire [10:0]  rd_alloc_info;
  wire [5:0]   rd_alloc_slot;
  wire         req_ready;
  wire [63:0]  sb_wr_data;
  wire         sb_wr_en;
  wire [7:0]   sb_wr_row;
  wire [7:0]   sb_wr_strb;
  wire [3:0]   store_accept;
  wire         store_fault;
  wire [3:0]   store_held;
  wire [25:0]  target_block;
  wire         target_equal;
  wire [1:0]   target_thread;

  lsu_req_port u_req_port (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_thread     (req_thread),
    .req_op         (req_op),
    .req_size       (req_size),
    .req_signed     (req_signed),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_rd         (req_rd),
    .req_rlist      (req_rlist),
    .req_last       (req_last),
    .head_valid     (head_valid),
    .head_thread    (head_thread),
    .head_op        (head_op),
    .head_size      (head_size),
    .head_signed    (head_signed),
    .head_addr      (head_addr),
    .head_wdata     (head_wdata),
    .head_rd        (head_rd),
    .head_last      (head_last),
    .head_fault     (head_fault),
    .head_merge     (head_merge),
    .head_seq       (head_seq),
    .head_block     (head_block),
    .piece_first_dw (piece_first_dw),
    .piece_beats_m1 (piece_beats_m1),
    .piece_words    (piece_words),
    .piece_index    (piece_index),
    .pop_count      (pop_count),
    .piece_last     (piece_last),
    .issue_take     (issue_take),
    .apply_done     (apply_done),
    .head_change    (head_change),
    .target_thread  (target_thread),
    .target_block   (target_block),
    .target_equal   (target_equal),
    .store_accept   (store_accept),
    .store_held     (store_held),
    .check_prev_open (check_prev_open)
  );

  lsu_issue u_issue (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_thread     (head_thread),
    .head_op         (head_op),
    .head_size       (head_size),
    .head_signed     (head_signed),
    .head_addr       (head_addr),
    .head_wdata      (head_wdata),
    .head_rd         (head_rd),
    .head_last       (head_last),
    .head_fault      (head_fault),
    .head_merge      (head_merge),
    .head_seq        (head_seq),
    .head_block      (head_block),
    .piece_first_dw  (piece_first_dw),
    .piece_beats_m1  (piece_beats_m1),
    .piece_index     (piece_index),
    .pop_count       (pop_count),
    .piece_last      (piece_last),
    .issue_take      (issue_take),
    .store_fault     (store_fault),
    .lookup_hit      (lookup_hit),
    .lookup_read     (lookup_read),
    .lookup_write    (lookup_write),
    .lookup_device   (lookup_device),
    .lookup_id       (lookup_id),
    .apply_pending   (apply_pending),
    .apply_done      (apply_done),
    .op_bytes        (op_bytes),
    .fwd_hit         (fwd_hit),
    .fwd_cover       (fwd_cover),
    .pop_overlap     (pop_overlap),
    .below_tail      (below_tail),
    .sb_tail         (sb_tail),
    .sb_full         (sb_full),
    .sb_empty        (sb_empty),
    .thread_busy     (thread_busy),
    .alloc_en        (alloc_en),
    .alloc_open      (alloc_open),
    .alloc_mask      (alloc_mask),
    .alloc_strb      (alloc_strb),
    .merge_en        (merge_en),
    .open_entry      (open_entry),
    .close_en        (close_en),
    .op_write        (op_write),
    .choice_none     (choice_none),
    .rd_full         (rd_full),
    .rd_empty        (rd_empty),
    .wr_busy         (wr_busy),
    .rd_alloc        (rd_alloc),
    .rd_alloc_slot   (rd_alloc_slot),
    .rd_alloc_info   (rd_alloc_info),
    .wr_en           (sb_wr_en),
    .wr_row          (sb_wr_row),
    .wr_data         (sb_wr_data),
    .wr_strb         (sb_wr_strb),
    .fwd_rd_en       (fwd_rd_en),
    .fwd_rd_row      (fwd_rd_row),
    .fwd_used        (fwd_used),
    .issue_fwd_valid (issue_fwd_valid),
    .issue_fwd_slot  (issue_fwd_slot),
    .alloc_rob       (alloc_rob),
    .alloc_count     (alloc_count),
    .alloc_fault     (alloc_fault),
    .alloc_pop_done  (alloc_pop_done),
    .rob_tail        (rob_tail),
    .rob_space       (rob_space),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .ar_size         (ar_size),
    .ar_cache        (ar_cache),
    .check_seq_open  (check_seq_open)
  );

  // PUSH SEQUENCES AND APPLY
  // A push beat that continues a push finds its sequence open, which keeps an apply waiting, so an apply never meets
  // an issue.
  always @(*) begin
    if (head_valid && head_op == 2'd2 && head_seq)
      assert (check_seq_open);
    if (!head_valid && check_prev_open)
      assert (check_seq_open);
    if (apply_done)
      assert (!issue_take);
  end

  // HEAD CONTRACT
  // The target is the head after every edge that changes the head or applies the table, and the head holds at any
  // other edge.
  reg         checked = 1'b0;           // reset was released at the last edge and stays released
  reg         last_change;
  reg         last_update;
  reg  [27:0] last_head;
  reg  [27:0] last_target;

  always @(posedge clk_core) begin
    checked <= rst_n;
    last_change <= head_change;
    last_update <= head_change | apply_done;
    last_head <= {head_thread, head_block};
    last_target <= {target_thread, target_block};
  end

  always @(*) begin
    assert (target_equal == ({head_thread, head_block} == {target_thread, target_block}));
    if (checked && rst_n && last_update)
      assert ({head_thread, head_block} == last_target);
    if (checked && rst_n && !last_change)
      assert ({head_thread, head_block} == last_head);
  end

  // RESET
  // The run starts in reset, and a reset may come again at any later edge.
  reg started = 1'b0;

  always @(posedge clk_core)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!rst_n);
endmodule
