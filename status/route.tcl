source status/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/1_tie.odb
load_scenes
set_propagated_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/1_tie.guide
set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# Only the nets without wires are routed. Antennas on the new wires are cured with metal bridges alone, as in the pin
# move.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -bridge_antennas -output_drc $reports/tie_route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
puts "antenna violations after detailed routing: [check_antennas -report_file $reports/tie_route_antennas.rpt]"

save_stage 2_route
