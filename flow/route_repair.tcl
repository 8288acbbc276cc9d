source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/11_route_detail.odb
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

# EXTRACTED TIMING
# Global-route estimates read better than the extracted layout on the worst paths, so the last repair works on the
# extraction, with a setup margin for the maximum RC that sign-off takes at the slow corner.
extract_layout $build_dir/11_route_detail.spef
report_scenes

# ECO
remove_fillers
global_route -start_incremental
source $repair_hook
repair_timing -setup -hold -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $reports/route_repair_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
puts "antenna violations after the repair: [check_antennas -report_file $reports/route_repair_antennas.rpt]"

save_stage 12_route_repair
