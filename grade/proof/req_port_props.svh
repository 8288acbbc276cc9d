// REQUEST PORT INVARIANTS
assign check_prev_open = prev_open;

always @(*) begin
  assert (in_block_below == req_addr[31:6] - 26'd1);
  assert (!valid1 || valid0);
  assert (valid0 || !piece);
  assert (!req_ready || !(valid0 && valid1));

  // last accepted operation
  if (valid1) begin
    assert (prev_open == (entry1[3:2] == OP_PUSH && !entry1[112]));
    assert (prev_thread == entry1[1:0]);
  end else if (valid0) begin
    assert (prev_open == (head_op == OP_PUSH && !head_last));
    assert (prev_thread == head_thread);
  end

  // a push beat in entry1 that continues the push behind entry0
  if (valid1 && entry1[3:2] == OP_PUSH && entry1[114])
    assert (head_op == OP_PUSH && !head_last && head_thread == entry1[1:0]);
end
