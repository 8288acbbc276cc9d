lassign $argv out_dir file_list sdc_file threads
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads

# LIBRARIES
# Slow corner first, since the first Liberty sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# The plain clock gate and the scan flops stay out: gates get the test-enable cell, and scan flops are swapped in after the floorplan.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# SOURCES
# File list paths count from the project root.
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
read_rtl -top lsu -language 1364-2005 {*}$sources

# REGISTERS AND CLOCK GATES
# Registers keep their names and stay even where constant or equal, so that the sign-off comparison with the RTL pairs them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# At most eight registers behind a gate, the Liberty fanout limit, so that layout builds no tree behind it and the gate's
# clock pin arrives close to its registers' clock.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/synth_stages
write_hints $out_dir/synth_hints
report_results
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist -flat $out_dir/synth.v
