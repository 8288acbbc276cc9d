source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/5_place_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_swap_masters]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to through buffers and clock gates.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq $::clock_gate_master ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domain [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk_core clk_fabric}} { error "scan_stitch: [$inst getName] is clocked from '$port'" }
    dict lappend domain $port $inst
}

# SHIFT PAIRS
# A flop whose output feeds only the data pin of one flop of its domain is followed by that flop in its chain, so no
# synchronizer stage ever drives a scan input other than its own next stage, and no chain ends on a first stage.
proc units {flops} {
    set members [dict create]
    foreach inst $flops { dict set members $inst 1 }
    set next [dict create]
    set has_previous [dict create]
    foreach inst $flops {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set target [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![dict exists $members $target]} continue
        dict set next $inst $target
        dict set has_previous $target 1
    }
    set found {}
    foreach inst $flops {
        if {[dict exists $has_previous $inst]} continue
        set unit [list $inst]
        while {[dict exists $next [lindex $unit end]]} { lappend unit [dict get $next [lindex $unit end]] }
        lappend found $unit
    }
    return $found
}

# CHAIN ORDER
# Chains lie in horizontal bands of equal length. Each runs east along the upper half of its band and back west along the
# lower half, so both ends sit near the scan ports on the west edge.
proc u_order {units} {
    set placed [lmap unit $units { list {*}[centre [lindex $unit 0]] $unit }]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set upper [lsort -integer -index 0 [lrange $placed $half end]]
    set lower [lsort -integer -decreasing -index 0 [lrange $placed 0 $half-1]]
    set order {}
    foreach entry [concat $upper $lower] { lappend order {*}[lindex $entry 2] }
    return $order
}

proc bands {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set size [expr {int(ceil(double($total) / $count))}]
    set placed [lsort -integer -index 1 [lmap unit $units { list {*}[centre [lindex $unit 0]] $unit }]]
    set groups {}
    set group {}
    set length 0
    foreach entry $placed {
        set unit [lindex $entry 2]
        if {$length + [llength $unit] > $size && [llength $groups] < $count - 1} {
            lappend groups $group
            set group {}
            set length 0
        }
        lappend group $unit
        incr length [llength $unit]
    }
    lappend groups $group
    return [lmap group $groups { u_order $group }]
}

set chains [bands [units [dict get $domain clk_core]] $scan_chains_core]
lappend chains [u_order [units [dict get $domain clk_fabric]]]
if {[llength $chains] != 8} { error "scan_stitch: [llength $chains] chains" }

# PORT BUFFERS
# Each scan port gets a buffer in the row nearest its pin; detailed placement legalizes it.
proc port_buffer {bterm inst_name} {
    set master [$::db findMaster $::port_buffer]
    set inst [odb::dbInst_create $::block $master $inst_name]
    set core [$::block getCoreArea]
    set site [ord::microns_to_dbu $::site_width]
    set row [ord::microns_to_dbu $::row_height]
    lassign [centre_of_pin $bterm] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre_of_pin {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# STITCH
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set in_buffer [port_buffer $scan_in "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm X] connect $previous

    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
    }

    # The scan output was tied low in the netlist; its tie cell goes.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {![llength [lmap other [$tie getITerms] { expr {[$other getNet] eq "NULL" || [$other isSpecial] ? [continue] : $other }}]]} {
            odb::dbInst_destroy $tie
        }
    }
    set out_buffer [port_buffer $scan_out "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $tied

    puts [format "scan_stitch: chain %d, %d flops, %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
global_connect

# CHECKS
load_timing
check_constraints
check_macros
check_supplies 0

save_stage 6_scan_stitch
