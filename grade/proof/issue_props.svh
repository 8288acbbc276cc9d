// ISSUE STATE
assign check_seq_open = seq_open;
