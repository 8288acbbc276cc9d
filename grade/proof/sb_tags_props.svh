// SAME-BLOCK FLAGS
// The allocation inputs carry the head thread and block, and each valid entry's flag is the released compare.
generate
  for (e = 0; e < SB_ENTRIES; e = e + 1) begin : g_same_check
    always @(*) begin
      if (valid[e])
        assert (same_head[e] == (thread_q[2*e +: 2] == alloc_thread && block_q[26*e +: 26] == alloc_block));
    end
  end
endgenerate
