// CLOCKS, RESETS AND TEST
logic        clk_core = 1'b0;
logic        clk_fabric = 1'b0;
logic        rst_core_n = 1'b1;
logic        rst_fabric_n = 1'b1;
logic        scan_en = 1'b0;
logic [7:0]  scan_in = '0;
logic        scan_mode = 1'b0;
wire  [7:0]  scan_out;

// REQUEST PORT
logic        req_valid = 1'b0;
wire         req_ready;
logic [1:0]  req_thread = '0;
logic [1:0]  req_op = '0;
logic [1:0]  req_size = '0;
logic        req_signed = 1'b0;
logic [31:0] req_addr = '0;
logic [63:0] req_wdata = '0;
logic [4:0]  req_rd = '0;
logic [3:0]  req_rlist = '0;
logic        req_last = 1'b0;

// WRITEBACK PORT
wire         wb_valid;
wire  [1:0]  wb_thread;
wire         wb_we0;
wire  [4:0]  wb_rd0;
wire  [31:0] wb_data0;
wire         wb_we1;
wire  [4:0]  wb_rd1;
wire  [31:0] wb_data1;
wire         wb_fault;
wire         wb_pop_done;
wire         wb_store_error;
wire  [1:0]  wb_store_error_thread;
wire  [3:0]  wb_stores_pending;

// AXI4 MASTER
wire         axi_awvalid;
logic        axi_awready = 1'b0;
wire  [3:0]  axi_awid;
wire  [31:0] axi_awaddr;
wire  [7:0]  axi_awlen;
wire  [2:0]  axi_awsize;
wire  [1:0]  axi_awburst;
wire         axi_awlock;
wire  [3:0]  axi_awcache;
wire  [2:0]  axi_awprot;
wire         axi_wvalid;
logic        axi_wready = 1'b0;
wire  [63:0] axi_wdata;
wire  [7:0]  axi_wstrb;
wire         axi_wlast;
logic        axi_bvalid = 1'b0;
wire         axi_bready;
logic [3:0]  axi_bid = '0;
logic [1:0]  axi_bresp = '0;
wire         axi_arvalid;
logic        axi_arready = 1'b0;
wire  [3:0]  axi_arid;
wire  [31:0] axi_araddr;
wire  [7:0]  axi_arlen;
wire  [2:0]  axi_arsize;
wire  [1:0]  axi_arburst;
wire         axi_arlock;
wire  [3:0]  axi_arcache;
wire  [2:0]  axi_arprot;
logic        axi_rvalid = 1'b0;
wire         axi_rready;
logic [3:0]  axi_rid = '0;
logic [63:0] axi_rdata = '0;
logic [1:0]  axi_rresp = '0;
logic        axi_rlast = 1'b0;

// AHB-LITE SLAVE
logic        ahb_hsel = 1'b0;
logic [11:0] ahb_haddr = '0;
logic [1:0]  ahb_htrans = '0;
logic        ahb_hwrite = 1'b0;
logic [2:0]  ahb_hsize = '0;
logic [31:0] ahb_hwdata = '0;
logic        ahb_hready = 1'b0;
wire         ahb_hreadyout;
wire         ahb_hresp;
wire  [31:0] ahb_hrdata;
