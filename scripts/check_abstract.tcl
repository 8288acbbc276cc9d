source flow/settings.tcl
set_thread_count $threads
set abstract $::env(ABSTRACT_LEF)
set work $::env(ABSTRACT_WORK)
file mkdir $work

# TOP NETLIST
# One top port for every port of the block, on a net of the same name.
set ports {}
set declarations {}
set netlist [open $::env(ABSTRACT_NETLIST)]
set inside 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^module lsu \(} $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^ (wire|endmodule)} $line]} break
    if {[regexp {^ (input|output)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
        lappend ports $name
        lappend declarations " $direction $range $name;"
    }
}
close $netlist
if {![llength $ports]} { error "check_abstract: no ports of lsu found in $::env(ABSTRACT_NETLIST)" }
set top_file $work/lsu_top.v
set top [open $top_file w]
puts $top "module lsu_top ([join $ports {, }]);"
puts $top [join $declarations \n]
puts $top " lsu u_lsu ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $top endmodule
close $top

read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
read_verilog $top_file
link_design lsu_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_lsu]
set master [$macro getMaster]

# PORTS AGAINST THE ABSTRACT
set signal_pins {}
set unjoined {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend signal_pins $name
    set net [[$macro findITerm $name] getNet]
    set port [$block findBTerm $name]
    if {$net eq "NULL" || $port eq "NULL" || [$port getNet] ne $net} { lappend unjoined $name }
}
if {[llength $unjoined]} {
    error "check_abstract: [llength $unjoined] block pins without a top port, such as [lrange $unjoined 0 4]"
}

# FLOORPLAN
# Both margins are whole numbers of track pitches and of the row grid, so the block's pins stay on the top's tracks.
set margin_x 50.40                    ;# 105 sites
set margin_y 52.92                    ;# 14 rows
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $block_width}] [expr {$margin_y + $block_height}]]
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}

$macro setOrient R0
$macro setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$macro setPlacementStatus FIRM

# TOP PORTS
# Each port lies on the die edge facing its block pin, on the same layer and track.
proc edge_of {box} {
    if {[$box xMin] == 0} { return west }
    if {[$box xMax] == [$::master getWidth]} { return east }
    if {[$box yMin] == 0} { return south }
    if {[$box yMax] == [$::master getHeight]} { return north }
    return none
}
set die [$block getDieArea]
set sides [dict create west 0 east 0 south 0 north 0]
set misplaced {}
foreach name $signal_pins {
    set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
    set side [edge_of $box]
    if {$side eq "none"} { error "check_abstract: pin $name lies on no edge of the block" }
    dict incr sides $side
    set layer [[$box getTechLayer] getName]
    set length_x [expr {[$box getDX] / double($dbu)}]
    set length_y [expr {[$box getDY] / double($dbu)}]
    set x [expr {$margin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$margin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $side {
        west  { set x [expr {$length_x / 2}] }
        east  { set x [expr {$die_width - $length_x / 2}] }
        south { set y [expr {$length_y / 2}] }
        north { set y [expr {$die_height - $length_y / 2}] }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length_x $length_y]

    set placed [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    switch $side {
        west  { set ok [expr {[$placed xMin] == [$die xMin] && [$placed yCenter] == round($y * $dbu)}] }
        east  { set ok [expr {[$placed xMax] == [$die xMax] && [$placed yCenter] == round($y * $dbu)}] }
        south { set ok [expr {[$placed yMin] == [$die yMin] && [$placed xCenter] == round($x * $dbu)}] }
        north { set ok [expr {[$placed yMax] == [$die yMax] && [$placed xCenter] == round($x * $dbu)}] }
    }
    if {!$ok || [[$placed getTechLayer] getName] ne $layer} { lappend misplaced $name }
}
if {[llength $misplaced]} {
    error "check_abstract: [llength $misplaced] top ports off their edge or track, such as [lrange $misplaced 0 4]"
}
puts "check_abstract: [llength $signal_pins] signal pins, [join [lmap {side count} $sides {string cat "$side $count"}] {, }]"

# SUPPLY GRID
# TopMetal2 stripes cross the block's TopMetal1 straps, VDD and VSS alternating.
add_global_connection -net $supply_net -inst_pattern {^u_lsu$} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {^u_lsu$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net
set stripe_width 10.0
set stripe_pitch 100.8
define_pdn_grid -name block -macro -instances {^u_lsu$} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid block -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch -offset 20.0
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen -failed_via_report $work/failed_vias.rpt

# STRAP VIAS
# A strap counts as joined where the centre of a TopMetal1 to TopMetal2 via of its own net lies on it.
set origin_x [lindex [$macro getLocation] 0]
set origin_y [lindex [$macro getLocation] 1]
set straps 0
set joined 0
set unfed {}
foreach net_name [list $supply_net $ground_net] {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
            lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        }
    }
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            incr straps
            set x0 [expr {$origin_x + [$box xMin]}]
            set x1 [expr {$origin_x + [$box xMax]}]
            set y0 [expr {$origin_y + [$box yMin]}]
            set y1 [expr {$origin_y + [$box yMax]}]
            set hit 0
            foreach {x y} $centres {
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set hit 1; break }
            }
            if {$hit} { incr joined } else { lappend unfed "$net_name at x [expr {$x0 / double($dbu)}]" }
        }
    }
}
puts "check_abstract: TopMetal1 straps $straps, joined $joined"

# ROUTING
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
global_route -congestion_report_file $work/congestion.rpt
file delete -force $work/route_drc.rpt
utl::teeStringBegin
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $work/route_drc.rpt \
    -verbose 1
set route_text [utl::teeStringEnd]
write_db $work/lsu_top.odb
write_def $work/lsu_top.def
puts "check_abstract: antenna nets [check_antennas -report_file $work/antennas.rpt]"

# VIOLATIONS
# The router's last count and the entries of its report must both be there and agree.
set counts [regexp -all -inline {Number of violations = (\d+)} $route_text]
if {![llength $counts]} { error "check_abstract: the router printed no violation count" }
set logged [lindex $counts end]
if {![file exists $work/route_drc.rpt]} { error "check_abstract: the router wrote no report" }
set report [open $work/route_drc.rpt]
set report_text [read $report]
close $report
set listed [regexp -all -line {^\s*violation type:} $report_text]
if {$listed != $logged} {
    error "check_abstract: the route report lists $listed violations and the log counts $logged"
}
set violations {}
foreach {- type sources x y layer} [regexp -all -inline \
    {violation type: (\S+)\s+srcs: ([^\n]*)\s+bbox = \(([^,]+), ([^)]+)\)[^\n]* on Layer (\S+)} $report_text] {
    lappend violations "$type [string map {net: {} inst: {}} [string trim $sources]] $layer ($x, $y)"
}
if {[llength $violations] != $listed} { error "check_abstract: [llength $violations] of $listed report entries parsed" }

# CONNECTIVITY
# The routed shapes of each net are decoded from its wire. Shapes join where they overlap or abut on one layer, and
# the metal of one via joins its two layers. A port is reached where a wire touches it, a block pin where it lies in
# the same piece as its port.
proc wire_items {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set items {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend items [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
        lappend items $boxes
    }
    return $items
}

proc touches {item other} {
    foreach a $item {
        lassign $a layer x0 y0 x1 y1
        foreach b $other {
            lassign $b other_layer u0 v0 u1 v1
            if {$layer ne $other_layer} continue
            set overlap_x [expr {min($x1, $u1) - max($x0, $u0)}]
            set overlap_y [expr {min($y1, $v1) - max($y0, $v0)}]
            if {$overlap_x >= 0 && $overlap_y >= 0 && $overlap_x + $overlap_y > 0} { return 1 }
        }
    }
    return 0
}

set pins_reached 0
set ports_reached 0
set nets_whole 0
set unreached {}
foreach name $signal_pins {
    set net [$block findNet $name]
    set port_item {}
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend port_item [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pin_item {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_item [list [[$box getTechLayer] getName] [expr {$origin_x + [$box xMin]}] \
                [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
    }
    set items [concat [list $port_item $pin_item] [wire_items $net]]
    set count [llength $items]
    set seen [lrepeat $count 0]
    lset seen 0 1
    set queue {0}
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        for {set i 1} {$i < $count} {incr i} {
            if {[lindex $seen $i] || ![touches [lindex $items $current] [lindex $items $i]]} continue
            lset seen $i 1
            lappend queue $i
        }
    }
    set port_touched [expr {$count > 2 && [lsearch -start 2 $seen 1] >= 0}]
    if {$port_touched} { incr ports_reached } else { lappend unreached "port $name" }
    if {$port_touched && [lindex $seen 1]} { incr pins_reached } else { lappend unreached "pin $name" }
    if {[lsearch $seen 0] < 0} { incr nets_whole }
}

# RESULT
set result [open $work/result.txt w]
puts $result "signal_pins [llength $signal_pins]"
puts $result "ports_reached $ports_reached"
puts $result "pins_reached $pins_reached"
puts $result "nets_whole $nets_whole"
puts $result "violations $logged"
puts $result "straps $straps"
puts $result "straps_joined $joined"
foreach item [lrange $unreached 0 9] { puts $result "unreached $item" }
foreach item [lrange $unfed 0 9] { puts $result "unfed $item" }
foreach item [lrange $violations 0 9] { puts $result "violation $item" }
close $result
