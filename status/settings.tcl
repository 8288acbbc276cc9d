source [expr {[info exists ::env(STATUS_SETTINGS)] ? $::env(STATUS_SETTINGS) : "flow/settings.tcl"}]

# START
# The change is made on the routed final database of its configuration, which its sign-off judged before.
set start_dir [expr {[info exists ::env(STATUS_START)] ? $::env(STATUS_START) : "build/lsu_base"}]

source status/tie_off.tcl

# LEGALIZATION AND FILL
set fill_clearance 10.0               ;# um of fill cleared on each side of a new cell

# SESSION PROCS
proc set_propagated_clocks {} {
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Only the given cells move. Fill near them is taken out first, every other cell is LOCKED while the legalizer runs,
# and each cell gets its own status back afterwards. The gaps are filled again after detailed routing.
proc legalize_only {names} {
    set block [ord::get_db_block]
    set clearance [ord::microns_to_dbu $::fill_clearance]
    set row_height [ord::microns_to_dbu $::row_height]
    set movable [dict create]
    foreach name $names { dict set movable $name 1 }
    set windows {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend windows [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $row_height}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $row_height}]]
    }
    set removed 0
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            set box [$inst getBBox]
            set near 0
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set near 1; break }
            }
            if {$near} {
                odb::dbInst_destroy $inst
                incr removed
                continue
            }
        }
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $::detail_max_displacement
    foreach {inst status} $statuses { $inst setPlacementStatus $status }
    puts "legalized [llength $names] cells, $removed fill cells taken out beside them"
}
