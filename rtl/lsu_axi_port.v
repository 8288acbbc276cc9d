// AXI4 master port registers, with two-entry skids on every channel so that each ready is a flop.
module lsu_axi_port (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        ar_valid,
  output wire        ar_ready,
  input  wire [3:0]  ar_id,
  input  wire [31:0] ar_addr,
  input  wire [7:0]  ar_len,
  input  wire [2:0]  ar_size,
  input  wire [3:0]  ar_cache,

  input  wire        aw_valid,
  output wire        aw_ready,
  input  wire [3:0]  aw_id,
  input  wire [31:0] aw_addr,
  input  wire [7:0]  aw_len,
  input  wire [2:0]  aw_size,
  input  wire [3:0]  aw_cache,

  input  wire        w_valid,
  output wire        w_ready,
  input  wire [63:0] w_data,
  input  wire [7:0]  w_strb,
  input  wire        w_last,

  output wire        r_valid,
  input  wire        r_ready,
  output wire        r_from_skid,
  output wire [3:0]  r_skid_id,
  output wire [3:0]  r_port_id,
  output wire [7:0]  r_check,
  output wire [63:0] r_data,
  output wire [1:0]  r_resp,
  output wire        r_last,

  output wire        b_valid,
  input  wire        b_ready,
  output wire [3:0]  b_id,
  output wire [1:0]  b_resp,

  output reg         axi_awvalid,
  input  wire        axi_awready,
  output wire [3:0]  axi_awid,
  output wire [31:0] axi_awaddr,
  output wire [7:0]  axi_awlen,
  output wire [2:0]  axi_awsize,
  output wire [1:0]  axi_awburst,
  output wire        axi_awlock,
  output wire [3:0]  axi_awcache,
  output wire [2:0]  axi_awprot,

  output reg         axi_wvalid,
  input  wire        axi_wready,
  output wire [63:0] axi_wdata,
  output wire [7:0]  axi_wstrb,
  output wire        axi_wlast,

  input  wire        axi_bvalid,
  output reg         axi_bready,
  input  wire [3:0]  axi_bid,
  input  wire [1:0]  axi_bresp,

  output reg         axi_arvalid,
  input  wire        axi_arready,
  output wire [3:0]  axi_arid,
  output wire [31:0] axi_araddr,
  output wire [7:0]  axi_arlen,
  output wire [2:0]  axi_arsize,
  output wire [1:0]  axi_arburst,
  output wire        axi_arlock,
  output wire [3:0]  axi_arcache,
  output wire [2:0]  axi_arprot,

  input  wire        axi_rvalid,
  output reg         axi_rready,
  input  wire [3:0]  axi_rid,
  input  wire [63:0] axi_rdata,
  input  wire [1:0]  axi_rresp,
  input  wire        axi_rlast
);

  // FIXED ATTRIBUTES
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_awprot  = 3'b000;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;
  assign axi_arprot  = 3'b000;

  // AW CHANNEL
  wire [50:0] aw_payload = {aw_id, aw_addr, aw_len, aw_size, aw_cache};
  reg  [50:0] aw_out;
  reg  [50:0] aw_skid;
  reg         aw_skid_valid;

  assign aw_ready = !aw_skid_valid;
  assign {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awcache} = aw_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (!axi_awvalid || axi_awready) begin
      axi_awvalid   <= aw_skid_valid || aw_valid;
      aw_skid_valid <= 1'b0;
    end else if (aw_valid) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!axi_awvalid || axi_awready)
      aw_out <= aw_skid_valid ? aw_skid : aw_payload;
    if (!aw_skid_valid)
      aw_skid <= aw_payload;
  end

  // W CHANNEL
  wire [72:0] w_payload = {w_data, w_strb, w_last};
  reg  [72:0] w_out;
  reg  [72:0] w_skid;
  reg         w_skid_valid;

  assign w_ready = !w_skid_valid;
  assign {axi_wdata, axi_wstrb, axi_wlast} = w_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid   <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (!axi_wvalid || axi_wready) begin
      axi_wvalid   <= w_skid_valid || w_valid;
      w_skid_valid <= 1'b0;
    end else if (w_valid) begin
      w_skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!axi_wvalid || axi_wready)
      w_out <= w_skid_valid ? w_skid : w_payload;
    if (!w_skid_valid)
      w_skid <= w_payload;
  end

  // AR CHANNEL
  wire [50:0] ar_payload = {ar_id, ar_addr, ar_len, ar_size, ar_cache};
  reg  [50:0] ar_out;
  reg  [50:0] ar_skid;
  reg         ar_skid_valid;

  assign ar_ready = !ar_skid_valid;
  assign {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arcache} = ar_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid   <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (!axi_arvalid || axi_arready) begin
      axi_arvalid   <= ar_skid_valid || ar_valid;
      ar_skid_valid <= 1'b0;
    end else if (ar_valid) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!axi_arvalid || axi_arready)
      ar_out <= ar_skid_valid ? ar_skid : ar_payload;
    if (!ar_skid_valid)
      ar_skid <= ar_payload;
  end

  // R CHANNEL
  // The port register loads straight from the pins whenever axi_rready is high. A beat that must
  // wait moves to the skid, and r_port_gone marks a port register that has been emptied while
  // axi_rready is low, so the pins never see more than the load enable.
  reg         r_port_valid;
  reg  [70:0] r_port;
  reg         r_port_gone;
  reg         r_skid_valid;
  reg  [70:0] r_skid;

  wire r_port_live  = r_port_valid && !r_port_gone;
  wire r_take       = r_valid && r_ready;
  wire r_port_leave = r_port_live && (!r_skid_valid || r_take);
  wire r_move       = r_port_live && (r_skid_valid ? r_take : !r_take);
  wire r_skid_next  = r_move || (r_skid_valid && !r_take);
  wire r_port_next  = axi_rready || (r_port_live && !r_port_leave);

  assign r_valid = r_skid_valid || r_port_live;
  assign {r_data, r_resp, r_last} = r_skid_valid ? r_skid[66:0] : r_port[66:0];

  // The tracker looks up both candidate IDs and the reorder buffer's check bits of both candidate data words are
  // formed ahead of the select, so that neither waits for it.
  wire [7:0] r_skid_check;
  wire [7:0] r_port_check;

  assign r_from_skid = r_skid_valid;
  assign r_skid_id = r_skid[70:67];
  assign r_port_id = r_port[70:67];
  assign r_check = r_skid_valid ? r_skid_check : r_port_check;

  lsu_secded_enc88 u_skid_check (
    .data  ({24'd0, r_skid[66:3]}),
    .check (r_skid_check)
  );

  lsu_secded_enc88 u_port_check (
    .data  ({24'd0, r_port[66:3]}),
    .check (r_port_check)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_port_valid <= 1'b0;
      r_port_gone  <= 1'b0;
      r_skid_valid <= 1'b0;
      axi_rready   <= 1'b0;
    end else begin
      if (axi_rready)
        r_port_valid <= axi_rvalid;
      r_port_gone  <= !axi_rready && (r_port_gone || r_port_leave);
      r_skid_valid <= r_skid_next;
      axi_rready   <= !(r_skid_next && r_port_next);
    end
  end

  always @(posedge clk) begin
    if (axi_rready)
      r_port <= {axi_rid, axi_rdata, axi_rresp, axi_rlast};
    if (r_move)
      r_skid <= r_port;
  end

  // B CHANNEL
  reg         b_port_valid;
  reg  [5:0]  b_port;
  reg         b_port_gone;
  reg         b_skid_valid;
  reg  [5:0]  b_skid;

  wire b_port_live  = b_port_valid && !b_port_gone;
  wire b_take       = b_valid && b_ready;
  wire b_port_leave = b_port_live && (!b_skid_valid || b_take);
  wire b_move       = b_port_live && (b_skid_valid ? b_take : !b_take);
  wire b_skid_next  = b_move || (b_skid_valid && !b_take);
  wire b_port_next  = axi_bready || (b_port_live && !b_port_leave);

  assign b_valid = b_skid_valid || b_port_live;
  assign {b_id, b_resp} = b_skid_valid ? b_skid : b_port;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_port_valid <= 1'b0;
      b_port_gone  <= 1'b0;
      b_skid_valid <= 1'b0;
      axi_bready   <= 1'b0;
    end else begin
      if (axi_bready)
        b_port_valid <= axi_bvalid;
      b_port_gone  <= !axi_bready && (b_port_gone || b_port_leave);
      b_skid_valid <= b_skid_next;
      axi_bready   <= !(b_skid_next && b_port_next);
    end
  end

  always @(posedge clk) begin
    if (axi_bready)
      b_port <= {axi_bid, axi_bresp};
    if (b_move)
      b_skid <= b_port;
  end

endmodule
