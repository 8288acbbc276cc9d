module allocation_top (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [1:0]    op_thread,
  input  wire [25:0]   op_block,
  input  wire          op_write,
  input  wire          op_device,
  input  wire [3:0]    op_device_id,
  input  wire [15:0]   device_ids,
  input  wire          wr_match,
  input  wire [3:0]    wr_match_id,
  input  wire          head_change,
  input  wire          target_input,
  input  wire [1:0]    input_thread,
  input  wire [25:0]   input_block,
  input  wire [25:0]   input_block_below,
  input  wire          input_below,
  input  wire [1:0]    target_thread,
  input  wire [25:0]   target_block,
  input  wire          target_equal,
  input  wire          rd_alloc,
  input  wire [5:0]    rd_alloc_slot,
  input  wire          rd_alloc_pop,
  input  wire [10:0]   rd_alloc_info,
  input  wire          wr_alloc,
  input  wire          send_en,
  input  wire [4:0]    send_entry,
  input  wire [3:0]    send_id,
  input  wire          r_valid,
  input  wire          r_from_skid,
  input  wire [3:0]    r_skid_id,
  input  wire [3:0]    r_port_id,
  input  wire [63:0]   r_data,
  input  wire [7:0]    r_check,
  input  wire [1:0]    r_resp,
  input  wire          r_last,
  input  wire          b_valid,
  input  wire [3:0]    b_id,
  input  wire [1:0]    b_resp,
  input  wire          rbeat_ready
);

  wire [3:0]    choice_id;
  wire          choice_none;
  wire          rd_wait;
  wire [4:0]    rd_wait_entry;
  wire          rd_full;
  wire          rd_empty;
  wire [15:0]   rd_busy;
  wire [15:0]   wr_busy;
  wire          r_ready;
  wire          b_ready;
  wire          rbeat_valid;
  wire [1:0]    rbeat_thread;
  wire [5:0]    rbeat_slot;
  wire [63:0]   rbeat_data;
  wire [7:0]    rbeat_check;
  wire [23:0]   rbeat_desc;
  wire          rbeat_error;
  wire [31:0]   wr_complete;
  wire          wr_error;
  wire          rd_free;
  wire [4:0]    rd_free_entry;

  lsu_tracker u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_thread(op_thread),
    .op_block(op_block),
    .op_write(op_write),
    .op_device(op_device),
    .op_device_id(op_device_id),
    .device_ids(device_ids),
    .wr_match(wr_match),
    .wr_match_id(wr_match_id),
    .choice_id(choice_id),
    .choice_none(choice_none),
    .rd_wait(rd_wait),
    .rd_wait_entry(rd_wait_entry),
    .rd_full(rd_full),
    .rd_empty(rd_empty),
    .rd_busy(rd_busy),
    .wr_busy(wr_busy),
    .head_change(head_change),
    .target_input(target_input),
    .input_thread(input_thread),
    .input_block(input_block),
    .input_block_below(input_block_below),
    .input_below(input_below),
    .target_thread(target_thread),
    .target_block(target_block),
    .target_equal(target_equal),
    .rd_alloc(rd_alloc),
    .rd_alloc_slot(rd_alloc_slot),
    .rd_alloc_pop(rd_alloc_pop),
    .rd_alloc_info(rd_alloc_info),
    .wr_alloc(wr_alloc),
    .send_en(send_en),
    .send_entry(send_entry),
    .send_id(send_id),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_from_skid(r_from_skid),
    .r_skid_id(r_skid_id),
    .r_port_id(r_port_id),
    .r_data(r_data),
    .r_check(r_check),
    .r_resp(r_resp),
    .r_last(r_last),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_id(b_id),
    .b_resp(b_resp),
    .rbeat_valid(rbeat_valid),
    .rbeat_ready(rbeat_ready),
    .rbeat_thread(rbeat_thread),
    .rbeat_slot(rbeat_slot),
    .rbeat_data(rbeat_data),
    .rbeat_check(rbeat_check),
    .rbeat_desc(rbeat_desc),
    .rbeat_error(rbeat_error),
    .wr_complete(wr_complete),
    .wr_error(wr_error),
    .rd_free(rd_free),
    .rd_free_entry(rd_free_entry)
  );

  // ISSUE CONTRACT
  // The issue unit stalls a read while the tracker reports full, so no read is allocated then.
  always @(*)
    assume (!(rd_alloc && rd_full));

  // RESET
  // The run starts in reset, and a reset may come again at any later edge.
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!rst_n);

  // FULL TRACKER CASE
  // A fixed input sequence for the bounded run: entries 0 to 31 are taken in order, entry 12 alone on ID 5, and at
  // step 33 the last beat of entry 12 is taken while a read of ID 0 is at the head. The proof's base case covers two
  // steps and a full tracker needs 33 from reset, so this run shows the full case reached from reset.
`ifdef FULL_CASE
  reg [5:0] step = 6'd0;

  always @(posedge clk)
    if (step != 6'd63)
      step <= step + 6'd1;

  always @(*) begin
    if (started)
      assume (rst_n);
    assume (rd_alloc == (step >= 6'd1 && step <= 6'd33));
    assume (!op_write && op_device);
    assume (op_device_id == (step == 6'd13 ? 4'd5 : 4'd0));
    assume (r_valid == (step == 6'd33));
    assume (!r_from_skid && r_port_id == 4'd5 && r_last && rbeat_ready);
  end

  // The sequence reaches the full tracker: entry 12 frees at step 33, and all 32 entries are valid after it.
  always @(*) begin
    if (step == 6'd33)
      full_reached: assert (rd_free && rd_free_entry == 5'd12 && !rd_full);
    if (step == 6'd34)
      full_after: assert (rd_full);
  end
`endif
endmodule
