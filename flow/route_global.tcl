source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/9_repair_tree.odb
load_scenes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set reports $build_dir/reports
file mkdir $reports

# FIRST ROUTE
global_route -congestion_report_file $reports/route_congestion_first.rpt -allow_congestion
estimate_parasitics -global_routing
report_scenes

# REPAIR ON ROUTES
repair_design -case_ports
source $repair_hook
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# ROUTE AGAIN AND ANTENNAS
global_route -congestion_report_file $reports/route_congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
global_route -congestion_report_file $reports/route_congestion.rpt
global_connect
check_macros
check_supplies
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
puts "antenna violations on global routes: $antenna_nets"

# REPORTS
estimate_parasitics -global_routing
report_scenes
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

write_guides $build_dir/10_route_global.guide
save_stage 10_route_global
