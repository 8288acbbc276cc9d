# SESSION
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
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
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters { lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }
set sdc_func constraints/lsu_func.sdc
set sdc_shift constraints/lsu_shift.sdc
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# FLOORPLAN
# The outline is fixed at the sizes of the specification, so that netlist changes don't move it.
set core_sites 7612                   ;# 3,653.76 um
set core_rows 237                     ;# 895.86 um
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
set scan_swap_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set clock_gate_master sg13g2_slgcp_1

# GLOBAL PLACEMENT
set place_density 0.60
set max_wire_length 600               ;# um; also cuts the constant scan enable tree, whose slew repair cannot see
set tie_fanout 8                      ;# Liberty fanout limit
set tie_tile 40.0                     ;# tie sharing tile, um
set tree_fanout 8                     ;# reset and scan enable trees
set tree_leaf_buffer sg13g2_buf_2
set tree_buffer sg13g2_buf_8
set port_buffer sg13g2_buf_4
# Routing capacity kept back on each layer, read by the placer and global routing.
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# DETAILED PLACEMENT
set detail_max_displacement 100
set report_paths 20

# CLOCK TREE
set cts_cluster_size 8                ;# Liberty fanout limit
set cts_max_skew 0.30                 ;# half the skew target
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_ndr half                      ;# double spacing on the upper half of the levels

# REPAIR BEHIND THE TREE
# Tool settings for every timing repair.
set repair_hook tools/repair.tcl
set setup_margin 0.20                 ;# room for routing; estimates carry the corner capacitance
set hold_margin 0.10                  ;# SRAM inputs

# ROUTING
# Global routing keeps more of Metal2 and Metal3 free for pin access and the detailed router than placement assumed.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10                 ;# percent below the allowed ratios
set route_seed 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $platform/IHP_rcx_patterns.rules
# Resistance of one cut, ohm, as the technology LEF gives it; the platform's estimate values take a tenth of it.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Capacitance of each corner over the nominal rules, as sign-off takes it: maximum RC at slow, minimum at fast, with
# the resistance left nominal.
set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}
set routed_setup_margin 0.20          ;# the sign-off target for the ECO's room; extraction carries the corner capacitance
set routed_hold_margin 0.05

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
    set_wire_values
}

# Both modes at the slow and the fast corner, for the stages behind the clock tree. The port budgets follow the
# tree, so the constraints are read with the tree marked as built.
proc load_scenes {} {
    foreach lib [concat $::slow_libs $::fast_libs] { read_liberty $lib }
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc -mode func $::sdc_func
    read_sdc -mode shift $::sdc_shift
    set text [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
    if {[llength $unmatched]} { error "constraints match nothing: [join $unmatched {; }]" }
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    set_wire_values
}

# Corner of a scene by the end of its name. The one scene of load_timing is the slow corner.
proc scene_corner {scene} {
    if {$scene eq "default"} { return slow }
    set corner [lindex [split $scene _] end]
    if {![dict exists $::corner_capacitance $corner]} { error "scene $scene names no corner of corner_capacitance" }
    return $corner
}

# Wire values of the platform for estimates, with the capacitance of each scene at its corner and the vias at the
# resistance that extraction and sign-off use. The platform script is read line by line to scale its values.
proc set_wire_values {} {
    set file [open $::platform/setRC.tcl]
    set commands [lsearch -all -inline -regexp [split [read $file] \n] {^set_(layer|wire)_rc }]
    close $file
    if {![llength $commands]} { error "no wire values in $::platform/setRC.tcl" }
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set scale [dict get $::corner_capacitance [scene_corner $name]]
        foreach command $commands {
            set at [lsearch -exact $command -capacitance]
            if {$at >= 0} { lset command $at+1 [expr {[lindex $command $at+1] * $scale}] }
            {*}$command -corner $name
        }
        foreach {layer ohms} $::via_resistance {
            if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $name }
        }
    }
}

# One extraction with the platform's rules and the vias at the LEF's resistance. The nominal SPEF is the typical
# corner's, and a copy beside it for each of slow and fast scales every capacitance by its C_UNIT line, as sign-off's
# files do. Each scene then reads the file of its corner.
proc extract_layout {spef} {
    foreach {layer ohms} $::via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $spef
    set files [dict create typical $spef]
    foreach corner {slow fast} {
        dict set files $corner [file rootname $spef]_$corner.spef
        write_scaled_spef $spef [dict get $files $corner] [dict get $::corner_capacitance $corner]
    }
    foreach scene [get_scenes] {
        set name [get_name $scene]
        read_spef -corner $name [dict get $files [scene_corner $name]]
    }
}

proc write_scaled_spef {source target scale} {
    set in [open $source]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            fcopy $in $out
            close $in
            close $out
            return
        }
        puts $out $line
    }
    close $in
    close $out
    error "$source has no C_UNIT line"
}

# Worst setup and hold slack of every scene, one line each.
proc report_scenes {} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set setup [worst_slack -max -scene $name]
        set hold [worst_slack -min -scene $name]
        puts [format "scene %-10s setup %7.3f  hold %7.3f" $name $setup $hold]
    }
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}
