source fix/settings.tcl
source flow/checks.tcl
set_thread_count $threads
if {![info exists repair_from]} {
    set repair_from 2_route
    set repair_to 3_repair
}
read_db $build_dir/$repair_from.odb
load_scenes
set_propagated_clocks
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set reports $build_dir/reports
file mkdir $reports

# EXTRACTED TIMING
extract_layout $build_dir/$repair_from.spef
report_scenes

# REPAIR
# The paths that the patch lengthened are repaired on the extracted layout, with the flow's final margins. Every
# other path met them before the patch, so only the patch's paths and their neighbours change.
remove_fillers
keep_clock_tree
keep_start_cells
open_patch_cone $repair_cone_depth
set start_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fix12_* [$inst getName]]} { dict set start_names [$inst getName] 1 }
}
global_route -start_incremental
source $repair_hook
repair_design
repair_timing -setup -hold -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
# Only the patch's cells, the buffers that repair added and the start cells that it resized are legalized; every
# other start cell stays where it was.
set placed_anew {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_names [$inst getName]]} { lappend placed_anew $inst }
}
set resized [resized_cone_cells]
puts "repair resized [llength $resized] start cells behind the patch"
set placed_anew [concat $placed_anew $resized]
legalize_only $placed_anew
global_route -end_incremental
release_start_cells
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -bridge_antennas -output_drc $reports/repair_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
puts "antenna violations after the repair: [check_antennas -report_file $reports/repair_antennas.rpt]"

save_stage $repair_to
