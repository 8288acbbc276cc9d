source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/10_route_global.odb
load_scenes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/10_route_global.guide
set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# Metal1 serves pin access only; signals run on Metal2 to Metal5.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $reports/route_drc.rpt -verbose 1

# FILL
# Plain fill cells only; decap cells placed after routing can break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
puts "antenna violations after detailed routing: [check_antennas -report_file $reports/route_antennas_final.rpt]"

save_stage 11_route_detail
