# SESSION
set threads 6
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/lsu"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth.v"}]
set top lsu
# Cells from the flow platform's copy of the kit, which sign-off reads too; SRAM views from the kit.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters { lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
set sdc_func constraints/lsu_func.sdc
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# FLOORPLAN
set core_utilization 0.52             ;# cells and macros over the core, at synthesis
set core_aspect 4.0                   ;# width over height
set die_margin_x 10.08                ;# on the site grid
set die_margin_y 11.34                ;# on the row grid
set site CoreSite
set row_height 3.78
set site_width 0.48
set macro_gap 4.80                    ;# between neighbours in a macro row
set macro_halo 6.0                    ;# rows cut around every macro
set corridor_share 0.6                ;# of the row width the macros leave; the east strip gets the rest
set channel_least 60.0
set channel_density 60                ;# placement density cap in corridors and east strips, percent

# Macro rows from west to east. Each role names the master and the instance it must match.
set macro_roles {
    rob_data_high   {RM_IHPSG13_2P_256x32_c2_bm_bist u_rob.u_data_hi.*}
    rob_desc_high   {RM_IHPSG13_2P_256x16_c2_bm_bist u_rob.u_desc_hi.*}
    rob_data_low    {RM_IHPSG13_2P_256x32_c2_bm_bist u_rob.u_data_lo.*}
    rob_desc_low    {RM_IHPSG13_2P_256x16_c2_bm_bist u_rob.u_desc_lo.*}
    fwd_check       {RM_IHPSG13_2P_256x16_c2_bm_bist u_sb_data.u_fwd_check.*}
    fwd_data_low    {RM_IHPSG13_2P_256x32_c2_bm_bist u_sb_data.u_fwd_data_lo.*}
    fwd_data_high   {RM_IHPSG13_2P_256x32_c2_bm_bist u_sb_data.u_fwd_data_hi.*}
    drn_check       {RM_IHPSG13_2P_256x16_c2_bm_bist u_sb_data.u_drn_check.*}
    drn_data_low    {RM_IHPSG13_2P_256x32_c2_bm_bist u_sb_data.u_drn_data_lo.*}
    drn_data_high   {RM_IHPSG13_2P_256x32_c2_bm_bist u_sb_data.u_drn_data_hi.*}
}
set macro_rows {
    north {R0 {rob_data_high rob_desc_high corridor fwd_check fwd_data_low fwd_data_high east}}
    south {MX {rob_data_low rob_desc_low corridor drn_check drn_data_low drn_data_high east}}
}

# TRACKS AND ROUTING
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# PINS
set pin_vertical_layers {Metal2 Metal4}
set pin_horizontal_layers {Metal3}
set pin_spacing_tracks 2
set pin_edge_clearance 10.0           ;# from macro edges and channel sides
set pin_groups {
    north corridor {req_* wb_*}
    south corridor {axi_aw* axi_w* axi_ar*}
    south east     {axi_r* axi_b*}
    west  band     {ahb_* clk_* rst_* scan_*}
}

# POWER GRID
set supply_net VDD
set ground_net VSS
set rail_width 0.44
# Metal5 straps over cells lie midway between two rails, so every rail keeps its via stack to TopMetal1.
set metal5_width 1.2
set metal5_pitch 75.6
set metal5_offset [expr {5.5 * $row_height - $metal5_width / 2}]
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set sram_metal5_width 2.2
set sram_metal5_pitch 19.6

# SCAN
set scan_chains_core 7                ;# chains 0 to 6 on clk_core, chain 7 on clk_fabric
set scan_chain_fabric 7
set scan_chain_limit 1000
set scan_swap_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set clock_gate_master sg13g2_slgcp_1

# GLOBAL PLACEMENT
set place_density 0.60
set tie_separation 2.0
set port_buffer sg13g2_buf_4
# Routing capacity kept back on each layer, read by the placer and global routing.
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# DETAILED PLACEMENT
set detail_max_displacement 100
set report_paths 20

# SESSION PROCS
# Liberty, constraints and wire values for a timed stage.
# A constraint whose object list comes back empty stops the stage.
proc load_timing {} {
    foreach lib $::slow_libs { read_liberty $lib }
    utl::teeStringBegin
    read_sdc $::sdc_func
    set text [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
    if {[llength $unmatched]} { error "constraints match nothing: [join $unmatched {; }]" }
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}
