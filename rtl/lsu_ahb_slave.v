// AHB-Lite slave for the configuration window, with ID and STATUS on the fabric side.
module lsu_ahb_slave (
    input             clk,
    input             rst_n,

    input             ahb_hsel,
    // Word transfers need neither haddr[1:0] nor the SEQ and NONSEQ distinction.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0] ahb_haddr,
    input      [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output reg        ahb_hreadyout,
    output reg        ahb_hresp,
    output reg [31:0] ahb_hrdata,

    output            fab_load,
    output     [11:2] fab_addr,
    output            fab_write,
    output            fab_want,
    output     [31:0] fab_wdata,
    input             fab_done,
    input      [31:0] fab_rdata,
    input             fab_core_reset
);

localparam [31:0] ID_VALUE = 32'h4c53_5501;

// ADDRESS DECODE
wire [9:0] word = ahb_haddr[11:2];
wire region_word = (word[9:6] == 4'd1 || word[9:6] == 4'd2) && word[1:0] != 2'd3;

reg core_word;

always @(*) begin
    case (word)
        10'h002: core_word = 1'b1;
        10'h004: core_word = 1'b1;
        10'h008: core_word = 1'b1;
        10'h009: core_word = 1'b1;
        10'h00a: core_word = 1'b1;
        10'h00c: core_word = 1'b1;
        10'h00d: core_word = 1'b1;
        10'h00e: core_word = 1'b1;
        10'h010: core_word = 1'b1;
        10'h011: core_word = 1'b1;
        default: core_word = region_word;
    endcase
end

reg [31:0] local_data;

always @(*) begin
    case (word)
        10'h000: local_data = ID_VALUE;
        10'h001: local_data = {31'd0, fab_core_reset};
        default: local_data = 32'd0;
    endcase
end

// TRANSFER CONTROL
reg waiting;                             // core-side data phase open

wire error_first = ahb_hresp & ~ahb_hreadyout;
wire accept = ahb_hsel & ahb_hready & ahb_htrans[1] & ~waiting & ~error_first;
wire size_bad = ahb_hsize != 3'd2;
wire start_error = accept & (size_bad | (core_word & fab_core_reset));
wire start_core = accept & ~size_bad & core_word & ~fab_core_reset;
wire local_access = accept & ~size_bad & ~core_word;
wire core_abort = waiting & fab_core_reset;
wire core_done = waiting & ~fab_core_reset & fab_done;
wire hold = waiting & ~core_abort & ~core_done;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        waiting <= 1'b0;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
    end else begin
        waiting <= start_core | hold;
        ahb_hreadyout <= ~(start_core | hold | start_error | core_abort);
        ahb_hresp <= start_error | core_abort | error_first;
    end
end

// READ DATA
always @(posedge clk) begin
    if (core_done) begin
        ahb_hrdata <= fab_rdata;
    end else if (local_access) begin
        ahb_hrdata <= local_data;
    end
end

// CROSSING REQUEST
assign fab_load = start_core;
assign fab_addr = ahb_haddr[11:2];
assign fab_write = ahb_hwrite;
assign fab_want = waiting;
assign fab_wdata = ahb_hwdata;

endmodule
