// Two-flop synchronizer for a single-bit level from another clock domain.
module lsu_sync (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

reg first;                               // may go metastable
reg second;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        first <= 1'b0;
        second <= 1'b0;
    end else begin
        first <= d;
        second <= first;
    end
end

assign q = second;

endmodule
