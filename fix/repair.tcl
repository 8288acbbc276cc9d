source fix/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/2_route.odb
load_scenes
set_propagated_clocks
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set reports $build_dir/reports
file mkdir $reports

# EXTRACTED TIMING
extract_layout $build_dir/2_route.spef
report_scenes

# REPAIR
# The paths that the patch lengthened are repaired on the extracted layout, with the flow's final margins. Every
# other path met them before the patch, so only the patch's paths and their neighbours change.
remove_fillers
keep_clock_tree
global_route -start_incremental
source $repair_hook
repair_design
repair_timing -setup -hold -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -bridge_antennas -output_drc $reports/repair_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
puts "antenna violations after the repair: [check_antennas -report_file $reports/repair_antennas.rpt]"

save_stage 3_repair
