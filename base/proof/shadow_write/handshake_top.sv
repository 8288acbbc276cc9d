module handshake_top (
    input         clk_fabric,
    input         rst_fabric_n,
    input         fab_load,
    input  [11:2] fab_addr,
    input         fab_write,
    input         fab_want,
    input  [31:0] fab_wdata,
    input         clk_core,
    input         rst_core_n,
    input  [31:0] cfg_rdata,
    input         cfg_ack
);

wire        fab_done;
wire [31:0] fab_rdata;
wire        fab_core_reset;
wire        cfg_req;
wire        cfg_write;
wire [11:2] cfg_addr;
wire [31:0] cfg_wdata;

lsu_cfg_cdc u_cfg_cdc (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .fab_load       (fab_load),
    .fab_addr       (fab_addr),
    .fab_write      (fab_write),
    .fab_want       (fab_want),
    .fab_wdata      (fab_wdata),
    .fab_done       (fab_done),
    .fab_rdata      (fab_rdata),
    .fab_core_reset (fab_core_reset),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack)
);

// REQUEST SPACING
// The request as the core side sampled it at the last core edge. It has no reset, so that a request on each side
// of a core reset is caught too.
reg previous_request = 1'b0;

always @(posedge clk_core)
    previous_request <= cfg_req;

always @(*)
    assert (!(previous_request && cfg_req));

endmodule
