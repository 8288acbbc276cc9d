source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/8_clock_tree.odb
load_scenes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

# REPAIR
# Setup and hold at the slow and fast corners of both modes together. The hold margin covers the SRAM inputs, whose
# hold time at the slow corner reaches 1.38 ns.
estimate_parasitics -placement
repair_design -case_ports
source $repair_hook
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
check_macros
check_supplies 0
check_constraints

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count $report_paths -fields {fanout cap slew} -digits 3 \
        > $reports/tree_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count $report_paths -digits 3 > $reports/tree_hold_$scene.rpt
}
report_scenes
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/tree_electrical.rpt

save_stage 9_repair_tree
