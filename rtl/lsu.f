rtl/lsu_sync.v
rtl/lsu_reset_sync.v
rtl/lsu_secded_enc72.v
rtl/lsu_secded_dec72.v
rtl/lsu_secded_enc88.v
rtl/lsu_secded_dec88.v
rtl/lsu_sram_2p_256x32.v
rtl/lsu_sram_2p_256x16.v
rtl/lsu_ahb_slave.v
rtl/lsu_cfg_cdc.v
rtl/lsu_cfg_regs.v
rtl/lsu_region_table.v
rtl/lsu_req_port.v
rtl/lsu_sb_tags.v
rtl/lsu_sb_data.v
rtl/lsu_tracker.v
rtl/lsu_issue.v
rtl/lsu_sb_drain.v
rtl/lsu_fwd_path.v
rtl/lsu_rob.v
rtl/lsu_wb_port.v
rtl/lsu_axi_port.v
rtl/lsu.v
