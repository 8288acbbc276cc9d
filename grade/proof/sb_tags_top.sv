module sb_tags_top (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [3:0]    op_word,
  input  wire [3:0]    op_bytes,
  input  wire [15:0]   op_words,
  input  wire          head_change,
  input  wire [1:0]    target_thread,
  input  wire [25:0]   target_block,
  input  wire          target_equal,
  input  wire          alloc_en,
  input  wire          alloc_open,
  input  wire [1:0]    alloc_thread,
  input  wire [25:0]   alloc_block,
  input  wire [15:0]   alloc_mask,
  input  wire [3:0]    alloc_strb,
  input  wire          alloc_device,
  input  wire [3:0]    alloc_id,
  input  wire          alloc_single,
  input  wire [1:0]    alloc_size,
  input  wire [5:0]    alloc_low,
  input  wire          alloc_wait,
  input  wire [4:0]    alloc_wait_entry,
  input  wire          merge_en,
  input  wire [4:0]    merge_entry,
  input  wire [15:0]   merge_mask,
  input  wire          close_en,
  input  wire [4:0]    close_entry,
  input  wire          send_en,
  input  wire [31:0]   complete,
  input  wire          rd_free,
  input  wire [4:0]    rd_free_entry
);

  wire [31:0]   fwd_hit;
  wire [31:0]   fwd_cover;
  wire          pop_overlap;
  wire          wr_match;
  wire [3:0]    wr_match_id;
  wire [31:0]   below_tail;
  wire [4:0]    tail;
  wire          full;
  wire          empty;
  wire [3:0]    thread_busy;
  wire [3:0]    thread_sent;
  wire [4:0]    head;
  wire          head_ready;
  wire          head_open;
  wire          head_wait;
  wire [1:0]    head_thread;
  wire [25:0]   head_block;
  wire [15:0]   head_mask;
  wire          head_device;
  wire [3:0]    head_id;
  wire          head_single;
  wire [1:0]    head_size;
  wire [5:0]    head_low;
  wire [1:0]    complete_thread;

  lsu_sb_tags #(.SB_ENTRIES(24)) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_word(op_word),
    .op_bytes(op_bytes),
    .op_words(op_words),
    .fwd_hit(fwd_hit),
    .fwd_cover(fwd_cover),
    .pop_overlap(pop_overlap),
    .wr_match(wr_match),
    .wr_match_id(wr_match_id),
    .below_tail(below_tail),
    .tail(tail),
    .full(full),
    .empty(empty),
    .thread_busy(thread_busy),
    .thread_sent(thread_sent),
    .head_change(head_change),
    .target_thread(target_thread),
    .target_block(target_block),
    .target_equal(target_equal),
    .alloc_en(alloc_en),
    .alloc_open(alloc_open),
    .alloc_thread(alloc_thread),
    .alloc_block(alloc_block),
    .alloc_mask(alloc_mask),
    .alloc_strb(alloc_strb),
    .alloc_device(alloc_device),
    .alloc_id(alloc_id),
    .alloc_single(alloc_single),
    .alloc_size(alloc_size),
    .alloc_low(alloc_low),
    .alloc_wait(alloc_wait),
    .alloc_wait_entry(alloc_wait_entry),
    .merge_en(merge_en),
    .merge_entry(merge_entry),
    .merge_mask(merge_mask),
    .close_en(close_en),
    .close_entry(close_entry),
    .head(head),
    .head_ready(head_ready),
    .head_open(head_open),
    .head_wait(head_wait),
    .head_thread(head_thread),
    .head_block(head_block),
    .head_mask(head_mask),
    .head_device(head_device),
    .head_id(head_id),
    .head_single(head_single),
    .head_size(head_size),
    .head_low(head_low),
    .send_en(send_en),
    .complete(complete),
    .complete_thread(complete_thread),
    .rd_free(rd_free),
    .rd_free_entry(rd_free_entry)
  );

  // HEAD CONTRACT
  // What the request port guarantees about the head, proved in the port task, is assumed here.
  reg         checked = 1'b0;           // reset was released at the last edge and stays released
  reg         last_change;
  reg         last_update;
  reg  [27:0]  last_head;
  reg  [27:0]  last_target;

  always @(posedge clk) begin
    checked <= rst_n;
    last_change <= head_change;
    last_update <= head_change;
    last_head <= {alloc_thread, alloc_block};
    last_target <= {target_thread, target_block};
  end

  always @(*) begin
    assume (target_equal == ({alloc_thread, alloc_block} == {target_thread, target_block}));
    if (checked && rst_n && last_update)
      assume ({alloc_thread, alloc_block} == last_target);
    if (checked && rst_n && !last_change)
      assume ({alloc_thread, alloc_block} == last_head);
  end

  // RESET
  // The run starts in reset, and a reset may come again at any later edge.
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!rst_n);
endmodule
