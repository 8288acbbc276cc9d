source fix/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $start_dir/final.odb
load_scenes
set_propagated_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# LOGIC PATCH
# The patch was found on the start's netlist. Every new cell is placed beside the cells it connects to and legalized
# with every other cell locked. The nets whose pins changed lose their wires and are routed again.
set patch_cells {}
set patch_nets {}
set patch_loads {}
global_route -start_incremental
source $patch_file
global_connect
place_patch_cells
legalize_only $patch_cells
foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend patch_nets [$iterm getNet] }
    }
}
set patch_nets [lsort -unique $patch_nets]
foreach net $patch_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "patch: [llength $patch_cells] cells added, [llength [lsort -unique $patch_loads]] cells with a moved input, [llength $patch_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/logic_congestion.rpt
estimate_parasitics -global_routing
report_scenes

check_placement -verbose
check_macros
check_supplies
write_guides $build_dir/1_logic.guide
save_stage 1_logic
