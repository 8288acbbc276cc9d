// Load-store unit of the four-thread RV32 core.
module lsu #(
  parameter SB_ENTRIES = 24
) (
  input  wire        clk_core,
  input  wire        clk_fabric,
  input  wire        rst_core_n,
  input  wire        rst_fabric_n,

  // Scan chains are stitched at layout, so the scan data ports are not used in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        scan_mode,
  output wire [7:0]  scan_out,

  // REQUEST PORT
  input  wire        req_valid,
  output wire        req_ready,
  input  wire [1:0]  req_thread,
  input  wire [1:0]  req_op,
  input  wire [1:0]  req_size,
  input  wire        req_signed,
  input  wire [31:0] req_addr,
  input  wire [63:0] req_wdata,
  input  wire [4:0]  req_rd,
  input  wire [3:0]  req_rlist,
  input  wire        req_last,

  // WRITEBACK PORT
  output wire        wb_valid,
  output wire [1:0]  wb_thread,
  output wire        wb_we0,
  output wire [4:0]  wb_rd0,
  output wire [31:0] wb_data0,
  output wire        wb_we1,
  output wire [4:0]  wb_rd1,
  output wire [31:0] wb_data1,
  output wire        wb_fault,
  output wire        wb_pop_done,
  output wire        wb_store_error,
  output wire [1:0]  wb_store_error_thread,
  output wire [3:0]  wb_stores_pending,

  // AXI4 MASTER
  output wire        axi_awvalid,
  input  wire        axi_awready,
  output wire [3:0]  axi_awid,
  output wire [31:0] axi_awaddr,
  output wire [7:0]  axi_awlen,
  output wire [2:0]  axi_awsize,
  output wire [1:0]  axi_awburst,
  output wire        axi_awlock,
  output wire [3:0]  axi_awcache,
  output wire [2:0]  axi_awprot,
  output wire        axi_wvalid,
  input  wire        axi_wready,
  output wire [63:0] axi_wdata,
  output wire [7:0]  axi_wstrb,
  output wire        axi_wlast,
  input  wire        axi_bvalid,
  output wire        axi_bready,
  input  wire [3:0]  axi_bid,
  input  wire [1:0]  axi_bresp,
  output wire        axi_arvalid,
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
  output wire        axi_rready,
  input  wire [3:0]  axi_rid,
  input  wire [63:0] axi_rdata,
  input  wire [1:0]  axi_rresp,
  input  wire        axi_rlast,

  // AHB-LITE SLAVE
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata
);

  assign scan_out = 8'd0;

  // RESETS
  wire rst_n;
  wire fabric_rst_n;

  lsu_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  lsu_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  // REQUEST PORT
  wire        head_valid;
  wire [1:0]  head_thread;
  wire [1:0]  head_op;
  wire [1:0]  head_size;
  wire        head_signed;
  wire [31:0] head_addr;
  wire [63:0] head_wdata;
  wire [4:0]  head_rd;
  wire        head_last;
  wire        head_fault;
  wire        head_merge;
  wire        head_seq;
  wire [25:0] head_block;
  wire [2:0]  piece_first_dw;
  wire [2:0]  piece_beats_m1;
  wire [15:0] piece_words;
  wire [4:0]  piece_index;
  wire [3:0]  pop_count;
  wire        piece_last;
  wire        issue_take;
  wire        store_fault;
  wire [3:0]  store_accept;
  wire [3:0]  store_held;

  lsu_req_port u_req_port (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_thread     (req_thread),
    .req_op         (req_op),
    .req_size       (req_size),
    .req_signed     (req_signed),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_rd         (req_rd),
    .req_rlist      (req_rlist),
    .req_last       (req_last),
    .head_valid     (head_valid),
    .head_thread    (head_thread),
    .head_op        (head_op),
    .head_size      (head_size),
    .head_signed    (head_signed),
    .head_addr      (head_addr),
    .head_wdata     (head_wdata),
    .head_rd        (head_rd),
    .head_last      (head_last),
    .head_fault     (head_fault),
    .head_merge     (head_merge),
    .head_seq       (head_seq),
    .head_block     (head_block),
    .piece_first_dw (piece_first_dw),
    .piece_beats_m1 (piece_beats_m1),
    .piece_words    (piece_words),
    .piece_index    (piece_index),
    .pop_count      (pop_count),
    .piece_last     (piece_last),
    .issue_take     (issue_take),
    .store_accept   (store_accept),
    .store_held     (store_held)
  );

  // CONFIGURATION
  wire        fab_load;
  wire [11:2] fab_addr;
  wire        fab_write;
  wire        fab_want;
  wire [31:0] fab_wdata;
  wire        fab_done;
  wire [31:0] fab_rdata;
  wire        fab_core_reset;
  wire        cfg_req;
  wire        cfg_write;
  wire [11:2] cfg_addr;
  wire [31:0] cfg_wdata;
  wire [31:0] cfg_rdata;
  wire        cfg_ack;

  lsu_ahb_slave u_ahb_slave (
    .clk            (clk_fabric),
    .rst_n          (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .fab_load       (fab_load),
    .fab_addr       (fab_addr),
    .fab_write      (fab_write),
    .fab_want       (fab_want),
    .fab_wdata      (fab_wdata),
    .fab_done       (fab_done),
    .fab_rdata      (fab_rdata),
    .fab_core_reset (fab_core_reset)
  );

  lsu_cfg_cdc u_cfg_cdc (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (fabric_rst_n),
    .fab_load       (fab_load),
    .fab_addr       (fab_addr),
    .fab_write      (fab_write),
    .fab_want       (fab_want),
    .fab_wdata      (fab_wdata),
    .fab_done       (fab_done),
    .fab_rdata      (fab_rdata),
    .fab_core_reset (fab_core_reset),
    .clk_core       (clk_core),
    .rst_core_n     (rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack)
  );

  wire        apply_pending;
  wire        apply_done;
  wire        sh_we;
  wire [3:0]  sh_index;
  wire [1:0]  sh_field;
  wire [31:0] sh_wdata;
  wire [3:0]  rd_index;
  wire [1:0]  rd_field;
  wire        rd_active;
  wire [31:0] rd_data;
  wire        inj_armed;
  wire [1:0]  inj_array;
  wire [6:0]  inj_pos0;
  wire        inj_en0;
  wire [6:0]  inj_pos1;
  wire        inj_en1;
  wire        inj_done_fwd;
  wire        inj_done_drn;
  wire        inj_done_rob;
  wire        fwd_ecc_corr;
  wire        fwd_ecc_uncorr;
  wire [7:0]  fwd_ecc_row;
  wire        drn_ecc_corr;
  wire        drn_ecc_uncorr;
  wire [7:0]  drn_ecc_row;
  wire        rob_ecc_corr;
  wire        rob_ecc_uncorr;
  wire [7:0]  rob_ecc_row;
  wire        fwd_used;

  // Forwarding-copy reads start before the stall decision, so only events of used reads are counted.
  lsu_cfg_regs u_cfg_regs (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_ack            (cfg_ack),
    .apply_pending      (apply_pending),
    .apply_done         (apply_done),
    .sh_we              (sh_we),
    .sh_index           (sh_index),
    .sh_field           (sh_field),
    .sh_wdata           (sh_wdata),
    .rd_index           (rd_index),
    .rd_field           (rd_field),
    .rd_active          (rd_active),
    .rd_data            (rd_data),
    .inj_armed          (inj_armed),
    .inj_array          (inj_array),
    .inj_pos0           (inj_pos0),
    .inj_en0            (inj_en0),
    .inj_pos1           (inj_pos1),
    .inj_en1            (inj_en1),
    .inj_done_fwd       (inj_done_fwd),
    .inj_done_drn       (inj_done_drn),
    .inj_done_rob       (inj_done_rob),
    .fwd_ecc_corr       (fwd_ecc_corr & fwd_used),
    .fwd_ecc_uncorr     (fwd_ecc_uncorr & fwd_used),
    .fwd_ecc_row        (fwd_ecc_row),
    .drn_ecc_corr       (drn_ecc_corr),
    .drn_ecc_uncorr     (drn_ecc_uncorr),
    .drn_ecc_row        (drn_ecc_row),
    .rob_ecc_corr       (rob_ecc_corr),
    .rob_ecc_uncorr     (rob_ecc_uncorr),
    .rob_ecc_row        (rob_ecc_row),
    .store_error_report (wb_store_error)
  );

  wire        lookup_hit;
  wire        lookup_read;
  wire        lookup_write;
  wire        lookup_device;
  wire [3:0]  lookup_id;
  wire [15:0] device_ids;

  lsu_region_table u_region_table (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .sh_we         (sh_we),
    .sh_index      (sh_index),
    .sh_field      (sh_field),
    .sh_wdata      (sh_wdata),
    .rd_index      (rd_index),
    .rd_field      (rd_field),
    .rd_active     (rd_active),
    .rd_data       (rd_data),
    .apply         (apply_done),
    .lookup_block  (head_block),
    .lookup_hit    (lookup_hit),
    .lookup_read   (lookup_read),
    .lookup_write  (lookup_write),
    .lookup_device (lookup_device),
    .lookup_id     (lookup_id),
    .device_ids    (device_ids)
  );

  // STORE-BUFFER TAGS
  wire [3:0]  op_bytes;
  wire [31:0] fwd_hit;
  wire [31:0] fwd_cover;
  wire        pop_overlap;
  wire        wr_match;
  wire [3:0]  wr_match_id;
  wire [31:0] below_tail;
  wire [4:0]  sb_tail;
  wire        sb_full;
  wire        sb_empty;
  wire [3:0]  thread_busy;
  wire [3:0]  thread_sent;
  wire        alloc_en;
  wire        alloc_open;
  wire [15:0] alloc_mask;
  wire [3:0]  alloc_strb;
  wire        merge_en;
  wire [4:0]  open_entry;
  wire        close_en;
  wire [3:0]  choice_id;
  wire        rd_wait;
  wire [4:0]  rd_wait_entry;
  wire [4:0]  drain_head;
  wire        drain_ready;
  wire        drain_open;
  wire        drain_wait;
  wire [1:0]  drain_thread;
  wire [25:0] drain_block;
  wire [15:0] drain_mask;
  wire        drain_device;
  wire [3:0]  drain_id;
  wire        drain_single;
  wire [1:0]  drain_size;
  wire [5:0]  drain_low;
  wire        send_en;
  wire [31:0] wr_complete;
  wire [1:0]  complete_thread;
  wire        rd_free;
  wire [4:0]  rd_free_entry;

  lsu_sb_tags #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_sb_tags (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .op_thread        (head_thread),
    .op_block         (head_block),
    .op_word          (head_addr[5:2]),
    .op_bytes         (op_bytes),
    .op_words         (piece_words),
    .fwd_hit          (fwd_hit),
    .fwd_cover        (fwd_cover),
    .pop_overlap      (pop_overlap),
    .wr_match         (wr_match),
    .wr_match_id      (wr_match_id),
    .below_tail       (below_tail),
    .tail             (sb_tail),
    .full             (sb_full),
    .empty            (sb_empty),
    .thread_busy      (thread_busy),
    .thread_sent      (thread_sent),
    .alloc_en         (alloc_en),
    .alloc_open       (alloc_open),
    .alloc_thread     (head_thread),
    .alloc_block      (head_block),
    .alloc_mask       (alloc_mask),
    .alloc_strb       (alloc_strb),
    .alloc_device     (lookup_device),
    .alloc_id         (choice_id),
    .alloc_single     (head_op == 2'd1),
    .alloc_size       (head_size),
    .alloc_low        (head_addr[5:0]),
    .alloc_wait       (rd_wait),
    .alloc_wait_entry (rd_wait_entry),
    .merge_en         (merge_en),
    .merge_entry      (open_entry),
    .merge_mask       (alloc_mask),
    .close_en         (close_en),
    .close_entry      (open_entry),
    .head             (drain_head),
    .head_ready       (drain_ready),
    .head_open        (drain_open),
    .head_wait        (drain_wait),
    .head_thread      (drain_thread),
    .head_block       (drain_block),
    .head_mask        (drain_mask),
    .head_device      (drain_device),
    .head_id          (drain_id),
    .head_single      (drain_single),
    .head_size        (drain_size),
    .head_low         (drain_low),
    .send_en          (send_en),
    .complete         (wr_complete),
    .complete_thread  (complete_thread),
    .rd_free          (rd_free),
    .rd_free_entry    (rd_free_entry)
  );

  // TRACKER
  wire        op_write;
  wire        choice_none;
  wire        rd_full;
  wire        rd_empty;
  wire [15:0] rd_busy;
  wire [15:0] wr_busy;
  wire        rd_alloc;
  wire [5:0]  rd_alloc_slot;
  wire [10:0] rd_alloc_info;
  wire        r_valid;
  wire        r_ready;
  wire        r_from_skid;
  wire [3:0]  r_skid_id;
  wire [3:0]  r_port_id;
  wire [63:0] r_data;
  wire [7:0]  r_check;
  wire [1:0]  r_resp;
  wire        r_last;
  wire        b_valid;
  wire        b_ready;
  wire [3:0]  b_id;
  wire [1:0]  b_resp;
  wire        rbeat_valid;
  wire        rbeat_ready;
  wire [1:0]  rbeat_thread;
  wire [5:0]  rbeat_slot;
  wire [63:0] rbeat_data;
  wire [7:0]  rbeat_check;
  wire [23:0] rbeat_desc;
  wire        rbeat_error;
  wire        wr_error;

  lsu_tracker u_tracker (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .op_thread     (head_thread),
    .op_block      (head_block),
    .op_write      (op_write),
    .op_device     (lookup_device),
    .op_device_id  (lookup_id),
    .device_ids    (device_ids),
    .wr_match      (wr_match),
    .wr_match_id   (wr_match_id),
    .choice_id     (choice_id),
    .choice_none   (choice_none),
    .rd_wait       (rd_wait),
    .rd_wait_entry (rd_wait_entry),
    .rd_full       (rd_full),
    .rd_empty      (rd_empty),
    .rd_busy       (rd_busy),
    .wr_busy       (wr_busy),
    .rd_alloc      (rd_alloc),
    .rd_alloc_slot (rd_alloc_slot),
    .rd_alloc_pop  (head_op == 2'd3),
    .rd_alloc_info (rd_alloc_info),
    .wr_alloc      (alloc_en),
    .send_en       (send_en),
    .send_entry    (drain_head),
    .send_id       (drain_id),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_from_skid   (r_from_skid),
    .r_skid_id     (r_skid_id),
    .r_port_id     (r_port_id),
    .r_data        (r_data),
    .r_check       (r_check),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_id          (b_id),
    .b_resp        (b_resp),
    .rbeat_valid   (rbeat_valid),
    .rbeat_ready   (rbeat_ready),
    .rbeat_thread  (rbeat_thread),
    .rbeat_slot    (rbeat_slot),
    .rbeat_data    (rbeat_data),
    .rbeat_check   (rbeat_check),
    .rbeat_desc    (rbeat_desc),
    .rbeat_error   (rbeat_error),
    .wr_complete   (wr_complete),
    .wr_error      (wr_error),
    .rd_free       (rd_free),
    .rd_free_entry (rd_free_entry)
  );

  // ISSUE
  wire        sb_wr_en;
  wire [7:0]  sb_wr_row;
  wire [63:0] sb_wr_data;
  wire [7:0]  sb_wr_strb;
  wire        fwd_rd_en;
  wire [7:0]  fwd_rd_row;
  wire        issue_fwd_valid;
  wire [5:0]  issue_fwd_slot;
  wire        alloc_rob;
  wire [3:0]  alloc_count;
  wire        alloc_fault;
  wire        alloc_pop_done;
  wire [23:0] rob_tail;
  wire [27:0] rob_space;
  wire        ar_valid;
  wire        ar_ready;
  wire [31:0] ar_addr;
  wire [7:0]  ar_len;
  wire [2:0]  ar_size;
  wire [3:0]  ar_cache;

  lsu_issue u_issue (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_thread     (head_thread),
    .head_op         (head_op),
    .head_size       (head_size),
    .head_signed     (head_signed),
    .head_addr       (head_addr),
    .head_wdata      (head_wdata),
    .head_rd         (head_rd),
    .head_last       (head_last),
    .head_fault      (head_fault),
    .head_merge      (head_merge),
    .head_seq        (head_seq),
    .head_block      (head_block),
    .piece_first_dw  (piece_first_dw),
    .piece_beats_m1  (piece_beats_m1),
    .piece_index     (piece_index),
    .pop_count       (pop_count),
    .piece_last      (piece_last),
    .issue_take      (issue_take),
    .store_fault     (store_fault),
    .lookup_hit      (lookup_hit),
    .lookup_read     (lookup_read),
    .lookup_write    (lookup_write),
    .lookup_device   (lookup_device),
    .lookup_id       (lookup_id),
    .apply_pending   (apply_pending),
    .apply_done      (apply_done),
    .op_bytes        (op_bytes),
    .fwd_hit         (fwd_hit),
    .fwd_cover       (fwd_cover),
    .pop_overlap     (pop_overlap),
    .below_tail      (below_tail),
    .sb_tail         (sb_tail),
    .sb_full         (sb_full),
    .sb_empty        (sb_empty),
    .thread_busy     (thread_busy),
    .alloc_en        (alloc_en),
    .alloc_open      (alloc_open),
    .alloc_mask      (alloc_mask),
    .alloc_strb      (alloc_strb),
    .merge_en        (merge_en),
    .open_entry      (open_entry),
    .close_en        (close_en),
    .op_write        (op_write),
    .choice_none     (choice_none),
    .rd_full         (rd_full),
    .rd_empty        (rd_empty),
    .wr_busy         (wr_busy),
    .rd_alloc        (rd_alloc),
    .rd_alloc_slot   (rd_alloc_slot),
    .rd_alloc_info   (rd_alloc_info),
    .wr_en           (sb_wr_en),
    .wr_row          (sb_wr_row),
    .wr_data         (sb_wr_data),
    .wr_strb         (sb_wr_strb),
    .fwd_rd_en       (fwd_rd_en),
    .fwd_rd_row      (fwd_rd_row),
    .fwd_used        (fwd_used),
    .issue_fwd_valid (issue_fwd_valid),
    .issue_fwd_slot  (issue_fwd_slot),
    .alloc_rob       (alloc_rob),
    .alloc_count     (alloc_count),
    .alloc_fault     (alloc_fault),
    .alloc_pop_done  (alloc_pop_done),
    .rob_tail        (rob_tail),
    .rob_space       (rob_space),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .ar_size         (ar_size),
    .ar_cache        (ar_cache)
  );

  // STORE-BUFFER DATA
  wire [63:0] fwd_data;
  wire        fwd_uncorrectable;
  wire        drn_rd_en;
  wire [7:0]  drn_rd_row;
  wire [63:0] drn_data;
  wire [7:0]  drn_strb;
  wire        drn_uncorrectable;

  // Forwarding takes its coverage from the tags, so the forwarding copy's strobes are not read.
  /* verilator lint_off PINCONNECTEMPTY */
  lsu_sb_data u_sb_data (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .wr_en             (sb_wr_en),
    .wr_row            (sb_wr_row),
    .wr_data           (sb_wr_data),
    .wr_strb           (sb_wr_strb),
    .fwd_rd_en         (fwd_rd_en),
    .fwd_rd_row        (fwd_rd_row),
    .fwd_data          (fwd_data),
    .fwd_strb          (),
    .fwd_uncorrectable (fwd_uncorrectable),
    .drn_rd_en         (drn_rd_en),
    .drn_rd_row        (drn_rd_row),
    .drn_data          (drn_data),
    .drn_strb          (drn_strb),
    .drn_uncorrectable (drn_uncorrectable),
    .inj_armed         (inj_armed),
    .inj_array         (inj_array),
    .inj_pos0          (inj_pos0),
    .inj_en0           (inj_en0),
    .inj_pos1          (inj_pos1),
    .inj_en1           (inj_en1),
    .inj_done_fwd      (inj_done_fwd),
    .inj_done_drn      (inj_done_drn),
    .fwd_ecc_corr      (fwd_ecc_corr),
    .fwd_ecc_uncorr    (fwd_ecc_uncorr),
    .fwd_ecc_row       (fwd_ecc_row),
    .drn_ecc_corr      (drn_ecc_corr),
    .drn_ecc_uncorr    (drn_ecc_uncorr),
    .drn_ecc_row       (drn_ecc_row)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DRAIN
  wire        aw_valid;
  wire        aw_ready;
  wire [3:0]  aw_id;
  wire [31:0] aw_addr;
  wire [7:0]  aw_len;
  wire [2:0]  aw_size;
  wire [3:0]  aw_cache;
  wire        w_valid;
  wire        w_ready;
  wire [63:0] w_data;
  wire [7:0]  w_strb;
  wire        w_last;

  lsu_sb_drain u_sb_drain (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .head                  (drain_head),
    .head_ready            (drain_ready),
    .head_open             (drain_open),
    .head_wait             (drain_wait),
    .head_thread           (drain_thread),
    .head_block            (drain_block),
    .head_mask             (drain_mask),
    .head_device           (drain_device),
    .head_id               (drain_id),
    .head_single           (drain_single),
    .head_size             (drain_size),
    .head_low              (drain_low),
    .send_en               (send_en),
    .thread_sent           (thread_sent),
    .rd_busy               (rd_busy),
    .drn_rd_en             (drn_rd_en),
    .drn_rd_row            (drn_rd_row),
    .drn_data              (drn_data),
    .drn_strb              (drn_strb),
    .drn_uncorrectable     (drn_uncorrectable),
    .aw_valid              (aw_valid),
    .aw_ready              (aw_ready),
    .aw_id                 (aw_id),
    .aw_addr               (aw_addr),
    .aw_len                (aw_len),
    .aw_size               (aw_size),
    .aw_cache              (aw_cache),
    .w_valid               (w_valid),
    .w_ready               (w_ready),
    .w_data                (w_data),
    .w_strb                (w_strb),
    .w_last                (w_last),
    .wr_error              (wr_error),
    .complete_thread       (complete_thread),
    .store_fault           (store_fault),
    .store_fault_thread    (head_thread),
    .store_accept          (store_accept),
    .store_held            (store_held),
    .thread_busy           (thread_busy),
    .wb_store_error        (wb_store_error),
    .wb_store_error_thread (wb_store_error_thread),
    .wb_stores_pending     (wb_stores_pending)
  );

  // FORWARDING PATH
  wire        res_next_valid;
  wire [1:0]  res_next_thread;
  wire [5:0]  res_next_slot;
  wire [1:0]  res_thread;
  wire [5:0]  res_slot;
  wire [4:0]  res_rd;
  wire [31:0] res_data;
  wire        res_fault;

  // The reorder buffer takes the result one cycle ahead through res_next_valid.
  /* verilator lint_off PINCONNECTEMPTY */
  lsu_fwd_path u_fwd_path (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .issue_fwd_valid   (issue_fwd_valid),
    .issue_fwd_thread  (head_thread),
    .issue_fwd_slot    (issue_fwd_slot),
    .issue_fwd_rd      (head_rd),
    .issue_fwd_size    (head_size),
    .issue_fwd_signed  (head_signed),
    .issue_fwd_offset  (head_addr[2:0]),
    .fwd_data          (fwd_data),
    .fwd_uncorrectable (fwd_uncorrectable),
    .res_next_valid    (res_next_valid),
    .res_next_thread   (res_next_thread),
    .res_next_slot     (res_next_slot),
    .res_valid         (),
    .res_thread        (res_thread),
    .res_slot          (res_slot),
    .res_rd            (res_rd),
    .res_data          (res_data),
    .res_fault         (res_fault)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // REORDER BUFFER AND WRITEBACK
  wire        res_taken_direct;
  wire        ret_valid;
  wire [1:0]  ret_thread;
  wire [63:0] ret_data;
  wire [23:0] ret_desc;
  wire        ret_fault;
  wire        ret_pop_done;

  lsu_rob u_rob (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .alloc_en         (alloc_rob),
    .alloc_thread     (head_thread),
    .alloc_count      (alloc_count),
    .alloc_fault      (alloc_fault),
    .alloc_pop_done   (alloc_pop_done),
    .rob_tail         (rob_tail),
    .rob_space        (rob_space),
    .rbeat_valid      (rbeat_valid),
    .rbeat_ready      (rbeat_ready),
    .rbeat_thread     (rbeat_thread),
    .rbeat_slot       (rbeat_slot),
    .rbeat_data       (rbeat_data),
    .rbeat_check      (rbeat_check),
    .rbeat_desc       (rbeat_desc),
    .rbeat_error      (rbeat_error),
    .res_next_valid   (res_next_valid),
    .res_next_thread  (res_next_thread),
    .res_next_slot    (res_next_slot),
    .res_thread       (res_thread),
    .res_slot         (res_slot),
    .res_rd           (res_rd),
    .res_data         (res_data),
    .res_fault        (res_fault),
    .res_taken_direct (res_taken_direct),
    .ret_valid        (ret_valid),
    .ret_thread       (ret_thread),
    .ret_data         (ret_data),
    .ret_desc         (ret_desc),
    .ret_fault        (ret_fault),
    .ret_pop_done     (ret_pop_done),
    .inj_armed        (inj_armed),
    .inj_array        (inj_array),
    .inj_pos0         (inj_pos0),
    .inj_en0          (inj_en0),
    .inj_pos1         (inj_pos1),
    .inj_en1          (inj_en1),
    .inj_done_rob     (inj_done_rob),
    .rob_ecc_corr     (rob_ecc_corr),
    .rob_ecc_uncorr   (rob_ecc_uncorr),
    .rob_ecc_row      (rob_ecc_row)
  );

  lsu_wb_port u_wb_port (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .ret_valid        (ret_valid),
    .ret_thread       (ret_thread),
    .ret_data         (ret_data),
    .ret_desc         (ret_desc),
    .ret_fault        (ret_fault),
    .ret_pop_done     (ret_pop_done),
    .res_taken_direct (res_taken_direct),
    .res_thread       (res_thread),
    .res_rd           (res_rd),
    .res_data         (res_data),
    .res_fault        (res_fault),
    .wb_valid         (wb_valid),
    .wb_thread        (wb_thread),
    .wb_we0           (wb_we0),
    .wb_rd0           (wb_rd0),
    .wb_data0         (wb_data0),
    .wb_we1           (wb_we1),
    .wb_rd1           (wb_rd1),
    .wb_data1         (wb_data1),
    .wb_fault         (wb_fault),
    .wb_pop_done      (wb_pop_done)
  );

  // AXI PORT
  lsu_axi_port u_axi_port (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_id       (choice_id),
    .ar_addr     (ar_addr),
    .ar_len      (ar_len),
    .ar_size     (ar_size),
    .ar_cache    (ar_cache),
    .aw_valid    (aw_valid),
    .aw_ready    (aw_ready),
    .aw_id       (aw_id),
    .aw_addr     (aw_addr),
    .aw_len      (aw_len),
    .aw_size     (aw_size),
    .aw_cache    (aw_cache),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_data      (w_data),
    .w_strb      (w_strb),
    .w_last      (w_last),
    .r_valid     (r_valid),
    .r_ready     (r_ready),
    .r_from_skid (r_from_skid),
    .r_skid_id   (r_skid_id),
    .r_port_id   (r_port_id),
    .r_data      (r_data),
    .r_check     (r_check),
    .r_resp      (r_resp),
    .r_last      (r_last),
    .b_valid     (b_valid),
    .b_ready     (b_ready),
    .b_id        (b_id),
    .b_resp      (b_resp),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

endmodule
