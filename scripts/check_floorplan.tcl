source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/7_place_detail.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/1_floorplan.odb"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set faults {}
proc fault {key text} { lappend ::faults $key $text }
proc pass {text} { puts "pass $text" }
proc um {dbu} { expr {$dbu / 1000.0} }

# TARGETS
set target_die {3673.92 918.54}
set target_aspect 4.0
set target_utilization 52.0
set utilization_band 2.0              ;# points either side, for netlists after the freeze
set chain_count 8
set chain_spread_pct 1.0              ;# longest minus shortest core chain, of the longest
set top_signal_layer Metal5

# SETTINGS
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} { fault floorplan_settings "settings: signal layers $signal_layers" }
if {$scan_chains_core + 1 != $chain_count} { fault floorplan_settings "settings: scan chains" }
foreach layer [concat $pin_vertical_layers $pin_horizontal_layers] {
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fault floorplan_settings "settings: pin layer $layer" }
}

read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# UTILIZATION AT THE FLOORPLAN
# The floorplan checkpoint holds the synthesized netlist; its components are counted from the DEF.
set masters [dict create]
set def [open [file rootname $floorplan].def]
set in_components 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { dict incr masters $master }
}
close $def
set area 0.0
dict for {name count} $masters {
    set master [$db findMaster $name]
    set area [expr {$area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $target_utilization) > $utilization_band} { fault floorplan_utilization [format "floorplan utilization %.2f %%" $utilization] } else { pass [format "floorplan utilization %.2f %%" $utilization] }

# OUTLINE
# The die is 4:1 to within one site.
set die [$block getDieArea]
set die_size [list [um [$die dx]] [um [$die dy]]]
set aspect [expr {double([$die dx]) / [$die dy]}]
set text [format "die %.2f x %.2f um, aspect %.4f" {*}$die_size $aspect]
if {[lmap v $die_size { format %.2f $v }] ne [lmap v $target_die { format %.2f $v }]} { fault outline "$text, not [join $target_die { x }] um" } \
elseif {abs([um [$die dx]] - $target_aspect * [um [$die dy]]) > $site_width} { fault outline "$text, not 4:1" } \
else { pass $text }

# MACRO ROWS
# North row flush with the top core edge in R0, south row flush with the bottom edge in MX, so that both face the band.
set north {}
set south {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box yMax] == [$core yMax]} {
        if {[$inst getOrient] ne "R0"} { fault macro_rows "$name in the north row is [$inst getOrient]" }
        lappend north [list [$box xMin] [$box xMax] $name]
    } elseif {[$box yMin] == [$core yMin]} {
        if {[$inst getOrient] ne "MX"} { fault macro_rows "$name in the south row is [$inst getOrient]" }
        lappend south [list [$box xMin] [$box xMax] $name]
    } else {
        fault macro_rows "$name lies in neither macro row"
    }
}
foreach side {north south} {
    set row [lsort -integer -index 0 [set $side]]
    set names [lmap entry $row { lindex $entry 2 }]
    set expected [lmap role [lindex [dict get $macro_rows $side] 1] {
        expr {[dict exists $macro_roles $role] ? [lindex [dict get $macro_roles $role] 1] : [continue]}
    }]
    foreach name $names pattern $expected {
        if {![string match $pattern $name]} { fault macro_rows "$side row holds $name where $pattern belongs" }
    }
}
if {[llength $north] == 5 && [llength $south] == 5} { pass "macro rows: 5 north in R0, 5 south in MX, in plan order" } else { fault macro_rows "macro rows: [llength $north] north, [llength $south] south" }

# The opening of each long edge after the ROB pair is the corridor; from the last macro to the core edge is the east strip.
set row [lsort -integer -index 0 $north]
set corridor [list [lindex $row 1 1] [lindex $row 2 0]]
set east [list [lindex $row end 1] [$core xMax]]
set band_low 0
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} { set band_low [expr {max($band_low, [$box yMax])}] }
    if {[$box yMax] == [$core yMax]} { set band_high [expr {min($band_high, [$box yMin])}] }
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $macro_halo]
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach {x0 x1 name} [concat {*}$north {*}$south] {
        set macro [[$block findInst $name] getBBox]
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
            [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            incr inside
            if {$inside <= 3} { fault macro_keepout "[$inst getName] within $macro_halo um of $name" }
        }
    }
}
if {!$inside} { pass "no cell within $macro_halo um of a macro" } else { fault macro_keepout "$inside cells inside macro keep-outs" }

# PIN SIDES
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] == [$die yMax]} { return [list top [$box xMin] [$box xMax]] }
    if {[$box yMin] == [$die yMin]} { return [list bottom [$box xMin] [$box xMax]] }
    if {[$box xMin] == [$die xMin]} { return [list left [$box yMin] [$box yMax]] }
    if {[$box xMax] == [$die xMax]} { return [list right [$box yMin] [$box yMax]] }
    return none
}
set pin_targets [list \
    {req_* wb_*} top $corridor \
    {axi_aw* axi_w* axi_ar*} bottom $corridor \
    {axi_r* axi_b*} bottom $east \
    {ahb_* clk_* rst_* scan_*} left [list $band_low $band_high]]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set where [edge_of $bterm]
    set found 0
    foreach {patterns edge span} $pin_targets {
        if {[llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
            lassign $where side low high
            set found [expr {$side eq $edge && $low >= [lindex $span 0] && $high <= [lindex $span 1]}]
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} { set found 0 }
        }
    }
    if {!$found} {
        incr misplaced
        if {$misplaced <= 3} { fault pin_placement "pin $name at $where" }
    }
}
if {!$misplaced} { pass "$counted pins on their edges and openings, Metal2 to Metal5" } else { fault pin_placement "$misplaced pins off their edges" }

# ROUTING LAYERS
# No signal shape above the top signal layer, and nothing at all on TopMetal2.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} { fault routing_layers "maximum routing layer [$block getMaxRoutingLayer]" }
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { incr high }
        }
    }
}
if {$high} { fault routing_layers "$high supply shapes on TopMetal2" } else { pass "routing layers end at $top_signal_layer, no TopMetal2" }

# SCAN CHAINS
# Each chain runs from its scan_in port through scan inputs to its scan_out port, in one clock domain,
# and does not end on the first stage of a synchronizer; the core chains are balanced. Links are traced back through
# buffers and inverter pairs.
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match "sg13g2_inv_*" $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return [list $inst [[$driver getMTerm] getName] $inverted]
        }
    }
    return {}
}
proc clock_port {inst} {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind name
    while {$kind ne "port" && $kind ne ""} {
        if {[[$kind getMaster] getName] ne $::clock_gate_master} { return "" }
        lassign [source_of [[$kind findITerm CLK] getNet]] kind name
    }
    return $name
}

# previous link of every scan input, and the flop behind every scan output port
set next [dict create]
set scan_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_swap_masters]} continue
    incr scan_total
    lassign [source_of [[$inst findITerm SCD] getNet]] from pin inverted
    if {$from eq "" || $inverted || ($from ne "port" && $pin ne "Q")} { fault scan_chains "[$inst getName] scan input from '$from $pin'"; continue }
    set key [expr {$from eq "port" ? $pin : $from}]
    if {[dict exists $next $key]} { fault scan_chains "[$inst getName] shares its scan source with another flop"; continue }
    dict set next $key $inst
}

set stitched 0
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set key "scan_in\[$chain\]"
    set length 0
    set domains {}
    set last ""
    while {[dict exists $next $key]} {
        set last [dict get $next $key]
        lappend domains [clock_port $last]
        incr length
        if {$length > $scan_total} { fault scan_chains "chain $chain loops"; break }
        set key $last
    }
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] tail pin inverted
    set domains [lsort -unique $domains]
    set domain [expr {$chain == $scan_chain_fabric ? "clk_fabric" : "clk_core"}]
    set text "chain $chain: $length flops on [join $domains ,]"
    if {$last eq "" || $tail ne $last || $inverted} { fault scan_chains "$text, does not reach scan_out\[$chain\]" } \
    elseif {$domains ne [list $domain]} { fault scan_chains "$text, not only $domain" } \
    elseif {[string match "*sync*.first*" [$last getName]]} { fault scan_chains "$text, ends on [$last getName]" } \
    else { pass $text }
    incr stitched $length
    if {$chain != $scan_chain_fabric} { lappend core_lengths $length }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set text "core chains of $shortest to $longest flops"
if {$longest - $shortest > $chain_spread_pct / 100.0 * $longest} { fault scan_chain_balance "$text, spread over $chain_spread_pct % of the longest" } else { pass $text }
if {$stitched != $scan_total} { fault scan_chains "$stitched of $scan_total scan flops in chains" } else { pass "all $scan_total scan flops in chains" }

# VERDICT
# A fault whose key stands in the pending list is reported as open and does not fail; a pending key of this check
# under which nothing fails must go from the list.
set keys {floorplan_settings floorplan_utilization outline macro_rows macro_keepout pin_placement routing_layers
    scan_chains scan_chain_balance}
set pending [dict create]
if {[file exists $pending_file]} {
    set in [open $pending_file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key reason] && $key in $keys} { dict set pending $key $reason }
    }
    close $in
}
set failed 0
set opened {}
foreach {key text} $faults {
    if {[dict exists $pending $key]} {
        puts "OPEN $key: $text"
        lappend opened $key
    } else {
        puts "FAIL $key: $text"
        incr failed
    }
}
dict for {key reason} $pending {
    if {$key ni $opened} {
        puts "FAIL $key: listed in $pending_file, but nothing fails under it"
        incr failed
    }
}
if {$failed} { error "check_floorplan: $failed faults" }
if {[llength $opened]} {
    puts "check_floorplan: all targets held but [llength [lsort -unique $opened]] open in $pending_file"
} else {
    puts "check_floorplan: all targets held"
}
