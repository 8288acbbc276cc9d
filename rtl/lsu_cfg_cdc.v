// Four-phase request and acknowledge between the fabric and core clock domains.
module lsu_cfg_cdc (
    // fabric side
    input         clk_fabric,
    input         rst_fabric_n,
    input         fab_load,          // address phase of a core-side access
    input  [11:2] fab_addr,
    input         fab_write,
    input         fab_want,          // data phase of a core-side access is open
    input  [31:0] fab_wdata,
    output        fab_done,
    output [31:0] fab_rdata,
    output        fab_core_reset,

    // core side
    input         clk_core,
    input         rst_core_n,
    output        cfg_req,
    output        cfg_write,
    output [11:2] cfg_addr,
    output [31:0] cfg_wdata,
    input  [31:0] cfg_rdata,
    input         cfg_ack
);

// HANDSHAKE STATE
reg [11:2] fabric_addr;                  // held while the request is up
reg        fabric_write;
reg [31:0] fabric_wdata;
reg        fabric_req;
reg        fabric_in_reset;
reg [11:2] core_addr;
reg        core_write;
reg [31:0] core_wdata;
reg        core_start;
reg        core_ack;
reg        core_in_reset;

wire fabric_ack;
wire core_reset_seen;
wire core_req;
wire fabric_reset_seen;

// RESET STATUS
// Each side sends a flop that follows its own reset, so that no reset net is sampled as data. The
// receiving synchronizers clear to "running", so that a reset of one side alone does not fail the
// first access after it.
always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
        fabric_in_reset <= 1'b1;
    end else begin
        fabric_in_reset <= 1'b0;
    end
end

always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        core_in_reset <= 1'b1;
    end else begin
        core_in_reset <= 1'b0;
    end
end

// FABRIC SIDE
lsu_sync u_ack_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (core_ack),
    .q     (fabric_ack)
);

// The core reset status clears the request only at a fabric edge.
lsu_sync u_core_reset_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
);

wire fabric_raise = fab_want & ~fabric_req & ~fabric_ack & ~core_reset_seen;

always @(posedge clk_fabric) begin
    if (fab_load) begin
        fabric_addr <= fab_addr;
        fabric_write <= fab_write;
    end
end

always @(posedge clk_fabric) begin
    if (fabric_raise) begin
        fabric_wdata <= fab_wdata;
    end
end

always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
        fabric_req <= 1'b0;
    end else begin
        fabric_req <= ~core_reset_seen & ~fabric_ack & (fabric_req | fab_want);
    end
end

assign fab_done = fabric_req & fabric_ack;
assign fab_rdata = cfg_rdata;
assign fab_core_reset = core_reset_seen;

// CORE SIDE
lsu_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (fabric_req),
    .q     (core_req)
);

lsu_sync u_fabric_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (fabric_in_reset),
    .q     (fabric_reset_seen)
);

wire core_take = core_req & ~fabric_reset_seen & ~core_start & ~cfg_ack & ~core_ack;

always @(posedge clk_core) begin
    if (core_take) begin
        core_addr <= fabric_addr;
        core_write <= fabric_write;
        core_wdata <= fabric_wdata;
    end
end

// A fabric reset seen here clears the acknowledge, so that the fabric side restarts from an idle handshake.
always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        core_start <= 1'b0;
        core_ack <= 1'b0;
    end else begin
        core_start <= core_take;
        core_ack <= ~fabric_reset_seen & (cfg_ack | (core_ack & core_req));
    end
end

assign cfg_req = core_start;
assign cfg_write = core_write;
assign cfg_addr = core_addr;
assign cfg_wdata = core_wdata;

endmodule
