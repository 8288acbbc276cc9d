// MATCH FLAG OF ONE ENTRY
// The flag is the released lookup compare of the head block against the active table. Each entry is proved in a run
// of its own.
always @(*) begin
  assert (match[`CHECK_FLAG] == (active_cfg[`CHECK_FLAG*8] && active_base[`CHECK_FLAG*26 +: 26] <= check_block
                                 && check_block <= active_limit[`CHECK_FLAG*26 +: 26]));
end
