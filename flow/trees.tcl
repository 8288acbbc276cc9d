proc centre_of_iterm {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc strip_repeaters {net inverted} {
    set leaves {}
    set removed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set branch [[$inst findITerm X] getNet]
            set flip 0
        } elseif {[string match sg13g2_inv_* $master]} {
            set branch [[$inst findITerm Y] getNet]
            set flip 1
        } else {
            $iterm disconnect
            lappend leaves [list $iterm $inverted]
            continue
        }
        lassign [strip_repeaters $branch [expr {$inverted ^ $flip}]] below count
        lappend leaves {*}$below
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $branch
        incr removed [expr {$count + 1}]
    }
    list $leaves $removed
}

proc split_groups {points size} {
    set count [llength $points]
    if {$count <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($groups / 2) * $size}]
    concat [split_groups [lrange $points 0 $first-1] $size] [split_groups [lrange $points $first end] $size]
}

# Buffer tree for a net with thousands of loads. The loads are split in halves across the longer side of their
# bounding box until each group fits the fanout; every group gets a buffer at its centre, and the buffers are grouped
# the same way, level by level, up to the driver.
proc build_buffer_tree {net leaf_master upper_master fanout prefix} {
    set block [ord::get_db_block]

    # Buffers and inverters that placement already put on the net go first, their loads back onto the net.
    lassign [strip_repeaters $net 0] leaves removed
    foreach leaf $leaves {
        lassign $leaf iterm inverted
        if {$inverted} { error "tree: [[$iterm getInst] getName] sits behind an odd number of inverters on [$net getName]" }
        $iterm connect $net
    }
    set core [$block getCoreArea]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend points [list {*}[centre_of_iterm $iterm] $iterm] }
    }
    set loads [llength $points]
    set level 0
    set buffers 0
    while {[llength $points] > $fanout} {
        set next {}
        set index 0
        set master [[ord::get_db] findMaster [expr {$level ? $upper_master : $leaf_master}]]
        foreach group [split_groups $points $fanout] {
            set name "${prefix}_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point x y iterm
                $iterm disconnect
                $iterm connect $branch
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $branch
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list {*}[centre_of_iterm $input] $input]
            incr index
            incr buffers
        }
        set points $next
        incr level
    }
    puts "tree: [$net getName], $loads loads, $removed buffers removed, $buffers buffers in $level levels"
}

# Buffers and nets of a finished tree are kept from later repairs, which would otherwise rebuild it as a chain.
proc keep_tree {net} {
    set kept 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set branch [[$inst findITerm X] getNet]
        $inst setDoNotTouch 1
        $branch setDoNotTouch 1
        incr kept [expr {[keep_tree $branch] + 1}]
    }
    return $kept
}
