// Reset synchronizer with asynchronous assertion and two-flop release.
module lsu_reset_sync (
    input  clk,
    input  rst_in_n,
    input  scan_mode,
    output rst_out_n
);

wire released;

lsu_sync u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
);

// Scan mode hands the raw reset to the domain so that the tester controls it.
assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
