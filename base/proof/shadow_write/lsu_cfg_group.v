// Configuration registers and region table as they are connected in the unit's top.
module lsu_cfg_group (
    input         clk,
    input         rst_n,

    input         cfg_req,
    input         cfg_write,
    input  [11:2] cfg_addr,
    input  [31:0] cfg_wdata,
    output [31:0] cfg_rdata,
    output        cfg_ack,

    output        apply_pending,
    input         apply_done,

    output        inj_armed,
    output [1:0]  inj_array,
    output [6:0]  inj_pos0,
    output        inj_en0,
    output [6:0]  inj_pos1,
    output        inj_en1,
    input         inj_done_fwd,
    input         inj_done_drn,
    input         inj_done_rob,
    input         fwd_ecc_corr,
    input         fwd_ecc_uncorr,
    input  [7:0]  fwd_ecc_row,
    input         drn_ecc_corr,
    input         drn_ecc_uncorr,
    input  [7:0]  drn_ecc_row,
    input         rob_ecc_corr,
    input         rob_ecc_uncorr,
    input  [7:0]  rob_ecc_row,
    input         store_error_report,

    input  [25:0] lookup_block,
    output        lookup_hit,
    output        lookup_read,
    output        lookup_write,
    output        lookup_device,
    output [3:0]  lookup_id,
    output [15:0] device_ids
);

wire        sh_we;
wire [3:0]  sh_index;
wire [1:0]  sh_field;
wire [31:0] sh_wdata;
wire [3:0]  rd_index;
wire [1:0]  rd_field;
wire        rd_active;
wire [31:0] rd_data;

lsu_cfg_regs u_cfg_regs (
    .clk                (clk),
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
    .fwd_ecc_corr       (fwd_ecc_corr),
    .fwd_ecc_uncorr     (fwd_ecc_uncorr),
    .fwd_ecc_row        (fwd_ecc_row),
    .drn_ecc_corr       (drn_ecc_corr),
    .drn_ecc_uncorr     (drn_ecc_uncorr),
    .drn_ecc_row        (drn_ecc_row),
    .rob_ecc_corr       (rob_ecc_corr),
    .rob_ecc_uncorr     (rob_ecc_uncorr),
    .rob_ecc_row        (rob_ecc_row),
    .store_error_report (store_error_report)
);

lsu_region_table u_region_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .sh_we             (sh_we),
    .sh_index          (sh_index),
    .sh_field          (sh_field),
    .sh_wdata          (sh_wdata),
    .rd_index          (rd_index),
    .rd_field          (rd_field),
    .rd_active         (rd_active),
    .rd_data           (rd_data),
    .apply             (apply_done),
    .lookup_block      (lookup_block),
    .lookup_hit        (lookup_hit),
    .lookup_read       (lookup_read),
    .lookup_write      (lookup_write),
    .lookup_device     (lookup_device),
    .lookup_id         (lookup_id),
    .device_ids        (device_ids)
);

endmodule
