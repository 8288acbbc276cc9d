source status/settings.tcl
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
set tie_cell [[ord::get_db] findMaster $tie_master]

# TIE-OFF
# Each tie cell starts on its register's place and is legalized with every other cell locked. The reset net that
# lost the pins and the new tie nets lose their wires and are routed again.
global_route -start_incremental
set ties {}
set nets {}
foreach name $tied_registers {
    set found [lmap inst [$block getInsts] { expr {[string match "$name\$*" [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} { error "tie-off: [llength $found] registers named $name" }
    set register [lindex $found 0]
    if {![[$register getMaster] isSequential]} { error "tie-off: [$register getName] is no register" }
    set pin [$register findITerm $reset_pin]
    if {$pin eq "NULL"} { error "tie-off: [$register getName] has no pin $reset_pin" }
    set reset_net [$pin getNet]
    if {$reset_net eq "NULL"} { error "tie-off: [$register getName]/$reset_pin is on no net" }
    set tie_name [tie_name $name]
    set tie [odb::dbInst_create $block $tie_cell $tie_name]
    set tie_net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm $tie_pin] connect $tie_net
    $pin disconnect
    $pin connect $tie_net
    lassign [$register getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    puts "tie-off: [$register getName]/$reset_pin from [$reset_net getName] to $tie_name"
    lappend ties $tie_name
    lappend nets $reset_net $tie_net
}
global_connect
legalize_only $ties
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/tie_congestion.rpt
estimate_parasitics -global_routing
report_scenes

check_placement -verbose
check_macros
check_supplies
write_guides $build_dir/1_tie.guide
save_stage 1_tie
