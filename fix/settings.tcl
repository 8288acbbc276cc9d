source [expr {[info exists ::env(FIX_SETTINGS)] ? $::env(FIX_SETTINGS) : "flow/settings.tcl"}]

# START
# The change is made on the release 1.1 routed database of its configuration.
set start_dir [expr {[info exists ::env(FIX_START)] ? $::env(FIX_START) : "build/lsu"}]
set patch_file $build_dir/logic_patch.tcl

# PLACEMENT OF NEW CELLS
set fill_clearance 10.0               ;# um of fill cleared on each side of a new cell

# REPAIR
# Start cells of logic (no register, clock gate or clock tree cell) within this many levels behind a patch cell may be
# resized or buffered by repair, and move only as far as legalizing a resized cell needs.
set repair_cone_depth [expr {[info exists ::env(FIX_CONE_DEPTH)] ? $::env(FIX_CONE_DEPTH) : 16}]
set repair_cone_repeaters [expr {[info exists ::env(FIX_CONE_REPEATERS)] ? $::env(FIX_CONE_REPEATERS) : 1}]

# SESSION PROCS
proc set_propagated_clocks {} {
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# One new cell of the logic patch, with each pin on its net.
proc patch_cell {name master_name pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "patch: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "patch: cell $name exists" }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "patch: $master_name has no pin $pin" }
        $iterm connect [patch_net $net_name]
    }
    lappend ::patch_cells $inst
}

# A load of the start netlist that moves to a new net. Its old net must be the one that the patch was made from.
proc patch_load {inst_name pin old new} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "patch: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [[$block findNet $old] getName]} {
        error "patch: $inst_name/$pin is not on $old"
    }
    # A cell that the start's flow kept from repair keeps that mark; only its input moves.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [patch_net $new]
    $inst setDoNotTouch $kept
    lappend ::patch_nets $net [$iterm getNet]
    lappend ::patch_loads $inst
}

# Each new cell goes to the middle of the cells it connects to that already have a place, which are its driver and
# loads; cells that connect only to new cells follow them on later passes.
proc place_patch_cells {} {
    set placed [dict create]
    # A buffer that copies a register's output for the patch goes beside that register, so that its wire stays short.
    foreach inst $::patch_cells {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} continue
        lassign [[$driver getInst] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    foreach pass {1 2 3 4} {
        foreach inst $::patch_cells {
            if {[dict exists $placed $inst]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[lsearch -exact $::patch_cells $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    if {[dict size $placed] != [llength $::patch_cells]} { error "patch: [llength $::patch_cells] cells, [dict size $placed] placed" }
}

# Every cell of the start layout is kept from the repair of the patch, which may size the patch's own cells and add
# buffers, but neither resizes nor moves a start cell.
# A start cell is locked in place as well, because repair otherwise nudges neighbours aside to fit its buffers.
proc keep_start_cells {} {
    set kept 0
    set ::start_status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fix12_* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        $inst setDoNotTouch 1
        dict set ::start_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
        incr kept
    }
    puts "kept from repair: $kept cells of the start layout"
}

# The logic behind the patch cells, up to the given depth, is opened to repair again: the patch lengthened those paths,
# and a start buffer that drove a short path may be too weak for the longer one.
proc open_patch_cone {depth} {
    set ::cone_masters [dict create]
    set opened 0
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fix12_* [$inst getName]]} { lappend front $inst }
    }
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach load [$net getITerms] {
                    set other [$load getInst]
                    if {[string match fix12_* [$other getName]] || [dict exists $::cone_masters $other]} continue
                    set master [$other getMaster]
                    if {[$master isSequential] || [string match *lgcp* [$master getName]] || [$master isBlock]} continue
                    if {![dict exists $::start_status $other]} continue
                    dict set ::cone_masters $other [$master getName]
                    lappend next $other
                    if {$::repair_cone_repeaters && ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
                    $other setDoNotTouch 0
                    $other setPlacementStatus PLACED
                    incr opened
                }
            }
        }
        set front $next
    }
    puts "opened to repair: $opened of [dict size $::cone_masters] start cells of logic within $depth levels behind the patch"
}

# The opened start cells that repair resized, for legalizing.
proc resized_cone_cells {} {
    set resized {}
    dict for {inst master} $::cone_masters {
        if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
    }
    return $resized
}

proc release_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] { $inst setDoNotTouch 0 }
    dict for {inst status} $::start_status { $inst setPlacementStatus $status }
}

# Registers, clock gates and the clock tree's cells and nets are kept from every repair of the patch.
proc keep_clock_tree {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} { set clock 1 }
        }
        if {[$master isSequential] || [string match *lgcp* [$master getName]] || $clock} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
    }
    puts "kept from repair: $kept registers, clock gates and clock buffers"
}

# Only the given cells move. Fill near them is taken out first, every other cell is LOCKED while the legalizer runs,
# and each cell gets its own status back afterwards. The gaps are filled again after detailed routing.
proc legalize_only {insts} {
    set block [ord::get_db_block]
    set clearance [ord::microns_to_dbu $::fill_clearance]
    set row_height [ord::microns_to_dbu $::row_height]
    set movable [dict create]
    set starts {}
    foreach inst $insts {
        dict set movable $inst 1
        lappend starts $inst [$inst getLocation]
    }
    # Each new cell clears the fill on each side of it. Where new cells start in a crowd (a group of multiplexers
    # between the same registers), the cleared width grows by the width of every new cell that starts within the
    # clearance, so that the crowd finds room in the rows beside it. Where the rows near a crowd hold no fill to
    # clear, the windows grow twice, four and eight times, from the same start.
    set reaches {}
    foreach inst $insts {
        set box [$inst getBBox]
        set crowd 0
        foreach other $insts {
            set near [$other getBBox]
            if {abs([$near xMin] - [$box xMin]) <= $clearance && abs([$near yMin] - [$box yMin]) <= $row_height} {
                incr crowd [expr {[$near xMax] - [$near xMin]}]
            }
        }
        lappend reaches [expr {$clearance + $crowd}]
    }
    set removed 0
    foreach scale {1 2 4 8} {
        foreach {inst location} $starts {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
        set windows {}
        foreach inst $insts reach $reaches {
            set box [$inst getBBox]
            set reach [expr {$reach * $scale}]
            set rows [expr {$row_height * $scale}]
            lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows}]]
        }
        set statuses {}
        foreach inst [$block getInsts] {
            if {[dict exists $movable $inst]} continue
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
        set failed [catch {detailed_placement -max_displacement $::detail_max_displacement} message]
        foreach {inst status} $statuses { $inst setPlacementStatus $status }
        if {!$failed} {
            puts "legalized [llength $insts] cells, $removed fill cells taken out beside them (windows x$scale)"
            return
        }
        puts "legalize: windows x$scale left cells without room ($message)"
    }
    error "legalize: the new cells found no room"
}
