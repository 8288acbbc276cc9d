# POWER RECOVERY
# Repair upsizes cells and adds buffers on every path within reach, and leaves them where later steps took the need
# away. On the extracted layout, spare setup slack beyond the routed margin goes to smaller cells and fewer buffers.
# The repeaters in front of the SRAM inputs hold those paths at the fast corner and stay as they are. Hold is then
# repaired at the fast corner of both modes, and the changed nets are routed again.
if {[info exists power_recovery_percent]} {
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer share} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $share }
    extract_layout $build_dir/power_recovery.spef
    set block [ord::get_db_block]
    set kept {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach pin [$macro getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set net [$pin getNet]
            while {1} {
                set driver ""
                foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
                if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dly)} [[[$driver getInst] getMaster] getName]]} break
                lappend kept [[$driver getInst] getName]
                set net [[[$driver getInst] findITerm A] getNet]
                if {$net eq "NULL"} break
            }
        }
    }
    set kept [lsort -unique $kept]
    if {[llength $kept]} { set_dont_touch [get_cells $kept] }
    puts "power recovery: [llength $kept] repeaters in front of SRAM inputs kept"

    remove_fillers
    global_route -start_incremental
    source $repair_hook
    repair_timing -recover_power $power_recovery_percent -setup_margin $routed_setup_margin
    # The last repair met the issue loop by 0.015 ns on the extraction, and its hold buffers and new routes took three
    # of its endpoints to -0.020 ns, so setup is repaired once more on the routed layout.
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement -max_displacement $detail_max_displacement
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
        -output_drc $reports/power_recovery_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_macros
    check_supplies
    puts "antenna violations after power recovery: [check_antennas -report_file $reports/power_recovery_antennas.rpt]"
    if {[llength $kept]} { unset_dont_touch [get_cells $kept] }
}
