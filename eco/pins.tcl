source eco/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $base_db
load_timing
set block [ord::get_db_block]

# EAST EDGE
# Pins face the band between the macro rows, where the logic sits, and keep to the tracks of the pin layer.
set die [$block getDieArea]
set core [$block getCoreArea]
set band_lly [ord::dbu_to_microns [$core yMin]]
set band_ury [ord::dbu_to_microns [$core yMax]]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $core_mid} {
        set band_ury [expr {min($band_ury, [ord::dbu_to_microns [$box yMin]])}]
    } else {
        set band_lly [expr {max($band_lly, [ord::dbu_to_microns [$box yMax]])}]
    }
}
set layer [[ord::get_db_tech] findLayer $moved_pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_step
set lowest_y [ord::microns_to_dbu [expr {$band_lly + $pin_edge_clearance}]]
set highest_y [ord::microns_to_dbu [expr {$band_ury - $pin_edge_clearance}]]
set lowest_track [expr {int(ceil(($lowest_y - $track_origin) / double($track_step)))}]
set highest_track [expr {int(floor(($highest_y - $track_origin) / double($track_step)))}]
set edge_x [ord::dbu_to_microns [$die xMax]]

# ANCHORS
# Each pin aims at the mean height of the registers behind it. A port buffer that sat at the old pin follows the pin.
proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

set reach [ord::microns_to_dbu $port_buffer_reach]
set followers {}
set anchors {}
foreach name [moved_ports] {
    set bterm [$block findBTerm $name]
    set registers [registers_of_port $name]
    if {[llength $registers]} {
        set heights [lmap inst $registers { centre_y $inst }]
        dict set anchors $name [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [other_iterms [$bterm getNet]] {
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2) +
                            abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2)}]
        if {$distance <= $reach} { dict set followers [$inst getName] $name }
    }
}

# SLOTS
# Groups stay together, in the order of their mean anchor from south to north, and the pins of a group follow their
# anchors. The slots that come nearest to the anchors, with the spacing kept, are found by pooling neighbours that
# would cross (pool adjacent violators).
set groups {}
foreach {group patterns} $moved_pin_groups {
    set members {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend members [get_name $port] }
    }
    set members [lsort -unique $members]
    # An unread input has no cell to aim at and takes the group's mean.
    set known [lmap name $members { expr {[dict exists $anchors $name] ? [dict get $anchors $name] : [continue]} }]
    if {![llength $known]} { error "eco pins: no pin of group $group reaches a cell" }
    set mean [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]
    foreach name $members {
        if {![dict exists $anchors $name]} { dict set anchors $name $mean }
    }
    set ranked [lsort -real -index 1 [lmap name $members { list $name [dict get $anchors $name] }]]
    lappend groups [list $mean [lmap entry $ranked { lindex $entry 0 }]]
}
set gap_tracks [expr {int(ceil([ord::microns_to_dbu $moved_pin_group_gap] / double($track_step)))}]
set order {}
set offsets {}
set offset 0
foreach group [lsort -real -index 0 $groups] {
    if {[llength $order]} { incr offset [expr {$gap_tracks - $moved_pin_spacing_tracks}] }
    foreach name [lindex $group 1] {
        lappend order $name
        lappend offsets $offset
        incr offset $moved_pin_spacing_tracks
    }
}
set span [lindex $offsets end]
if {$span > $highest_track - $lowest_track} { error "eco pins: $span tracks of pins do not fit the east edge" }

set pools {}
foreach name $order offset $offsets {
    set target [expr {([dict get $anchors $name] - $track_origin) / double($track_step) - $offset}]
    lappend pools [list $target 1]
    while {[llength $pools] > 1 && [lindex $pools end-1 0] > [lindex $pools end 0]} {
        lassign [lindex $pools end-1] mean_a count_a
        lassign [lindex $pools end] mean_b count_b
        set count [expr {$count_a + $count_b}]
        set pools [lreplace $pools end-1 end [list [expr {($mean_a * $count_a + $mean_b * $count_b) / $count}] $count]]
    }
}
set starts {}
foreach pool $pools {
    lassign $pool mean count
    set start [expr {min(max(round($mean), $lowest_track), $highest_track - $span)}]
    lappend starts {*}[lrepeat $count $start]
}

# PIN FILE
# Once the moved pins have been handed to the top level, they keep the places of the committed pin file, and the
# slots above are only reported beside them.
set file_places {}
if {$eco_pin_file ne ""} {
    set pin_file [open $eco_pin_file]
    foreach line [split [read $pin_file] \n] {
        if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
        lassign [split $line ,] name direction layer_name edge x y
        if {$name in $order} { dict set file_places $name [list $layer_name $x $y] }
    }
    close $pin_file
    if {[dict size $file_places] != [llength $order]} {
        error "eco pins: $eco_pin_file places [dict size $file_places] of the [llength $order] moved pins"
    }
}

# MOVE
# The net of each moved pin, and every net of a following buffer, loses its wire and is routed again.
set moved_nets {}
foreach name $order offset $offsets start $starts {
    set track [expr {$start + $offset}]
    set y [ord::dbu_to_microns [expr {$track_origin + $track * $track_step}]]
    if {[dict exists $file_places $name]} {
        set slot $y
        lassign [dict get $file_places $name] layer_name x y
        place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
        puts [format "eco pin %-16s file %8.2f  slot %8.2f" $name $y $slot]
    } else {
        place_pin -pin_name $name -layer $moved_pin_layer -location [list $edge_x $y] -force_to_die_boundary
    }
    lappend moved_nets [[$block findBTerm $name] getNet]
    set anchor [ord::dbu_to_microns [expr {round([dict get $anchors $name])}]]
    puts [format "eco pin %-16s east %8.2f  anchor %8.2f" $name $y $anchor]
}

# PORT BUFFERS
# A following buffer goes beside its pin, just inside the core; legalization places it.
dict for {inst_name port} $followers {
    set inst [$block findInst $inst_name]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend moved_nets [$iterm getNet] }
    }
    puts "eco port buffer $inst_name follows $port"
}

foreach net [lsort -unique $moved_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {[dict size $followers]} { legalize_only [dict keys $followers] }
check_placement -verbose

save_stage 1_pins
