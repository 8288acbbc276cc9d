source eco/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/1_pins.odb
load_scenes
set_propagated_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# An incremental session routes only the nets that lost their wires with the move, and every other net keeps its wire.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_moved_paths global
report_scenes

check_placement -verbose
check_macros
check_supplies
write_guides $build_dir/2_route_global.guide
save_stage 2_route_global
