# Stage checks that stop the flow. Each fails with the first few offenders named.

proc fail_with {what items} {
    if {[llength $items]} {
        error "$what: [llength $items], such as [join [lrange $items 0 4] {, }]"
    }
}

# Every path ends at a timed check, and every port, clock pin and loop is accounted for.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    set lines [lsearch -all -inline -not [split [string trim $text] "\n"] ""]
    fail_with "constraints leave gaps" $lines
}

# Macros lie inside the core on the manufacturing grid, fixed in place and clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name off the grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    fail_with "illegal macros" $faults
}

# Every supply pin sits on a supply net, and the grid of each net is in one piece.
proc check_supplies {{grid 1}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    fail_with "unconnected supply pins" $faults
    if {!$grid} return
    foreach net [list $::supply_net $::ground_net] {
        utl::teeStringBegin
        check_power_grid -net $net
        set text [utl::teeStringEnd]
        fail_with "power grid of $net" [regexp -all -inline -line {^.*(?:Unconnected|Cut off|not connected|disconnected).*$} $text]
    }
}
