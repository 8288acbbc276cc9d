// SAME-BLOCK FLAG OF ONE ENTRY
// The flag of a valid entry is the compare of the released design. Each entry is proved in a run of its own.
`ifdef CHECK_FLAG
always @(*) begin
  if (rvalid[`CHECK_FLAG])
    assert (same_head[`CHECK_FLAG] == (g_read[`CHECK_FLAG].thread_r == op_thread
                                       && g_read[`CHECK_FLAG].block_r == op_block));
end
`endif

// LOWEST FREE ENTRY
// The released design found the entry by a subtraction and encoded it in every cycle.
`ifdef CHECK_ALLOC
wire [31:0] check_first = rfree_vec & ~(rfree_vec - 32'd1);
reg  [4:0]  check_entry;
integer     check_index;

always @(*) begin
  check_entry = 5'd0;
  for (check_index = 0; check_index < 32; check_index = check_index + 1)
    check_entry = check_entry | ({5{check_first[check_index]}} & check_index[4:0]);
end

always @(*) begin
  assert (rfirst == check_first);
  assert (ralloc_entry == check_entry);
  assert (ralloc_pick == (32'd1 << ralloc_entry));
end
`endif

// FEWEST ID
// The pairwise compares leave exactly the lowest normal ID of least count, found here by a scan. One run proves
// that, and the run of the ID choice assumes it, because the solver finds the minimum hard to see in the pairs.
`ifdef CHECK_CHOICE
`define CHECK_SCAN
`endif
`ifdef CHECK_MINIMUM
`define CHECK_SCAN
`endif

`ifdef CHECK_SCAN
reg [3:0] check_best;
reg       check_found;
integer   check_id;

always @(*) begin
  check_best = 4'd0;
  check_found = 1'b0;
  for (check_id = 0; check_id < 16; check_id = check_id + 1)
    if (normal[check_id] && (!check_found || count_eff[6*check_id +: 6] < count_eff[6*check_best +: 6])) begin
      check_best = check_id[3:0];
      check_found = 1'b1;
    end
end
`endif

`ifdef CHECK_MINIMUM
always @(*)
  assert (fewest == (check_found ? 16'd1 << check_best : 16'd0));
`endif

// ID CHOICE
// The one-hot choice and the links that it selects are those of the encoded ID.
`ifdef CHECK_CHOICE
always @(*) begin
  assume (fewest == (check_found ? 16'd1 << check_best : 16'd0));
  assert (choice_pick == (16'd1 << chosen_id));
  assert (choice_id == chosen_id);
  assert (ralloc_link == (rd_alloc & rlist_after[chosen_id]));
  assert (rlink_sel == ({32{rd_alloc & rlist_after[chosen_id]}} & (32'd1 << rtail_ptr[5*chosen_id +: 5])));
end
`endif
