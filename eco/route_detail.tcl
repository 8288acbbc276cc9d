source eco/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/2_route_global.odb
load_scenes
set_propagated_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/2_route_global.guide
set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# Only nets without wires are routed, though a neighbour's wire can be moved to make room. Antennas on the new wires
# are cured with metal bridges alone, because the router's diode cure refills its gaps with decap cells, which can
# break Metal1 spacing.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -bridge_antennas -output_drc $reports/eco_route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
puts "antenna violations after detailed routing: [check_antennas -report_file $reports/eco_route_antennas.rpt]"

save_stage 3_route_detail
