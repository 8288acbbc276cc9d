source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/1_floorplan.odb
load_timing
set block [ord::get_db_block]

# EDGE OPENINGS
# Macro rows close the long edges but for the corridor and the east strip; the west edge is open along the band.
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set core_mid [expr {($core_lly + $core_ury) / 2}]
set covered {north {} south {}}
set band_lly $core_lly
set band_ury $core_ury
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {[ord::dbu_to_microns [$box yMin]] > $core_mid} {
        dict lappend covered north [list $x0 $x1]
        set band_ury [expr {min($band_ury, [ord::dbu_to_microns [$box yMin]])}]
    } else {
        dict lappend covered south [list $x0 $x1]
        set band_lly [expr {max($band_lly, [ord::dbu_to_microns [$box yMax]])}]
    }
}

# Openings of each long edge, west to east, that are wide enough for a channel.
proc openings {spans} {
    set found {}
    set x $::core_llx
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 - $x >= $::channel_least} { lappend found [list $x $x0] }
        set x [expr {max($x, $x1)}]
    }
    if {$::core_urx - $x >= $::channel_least} { lappend found [list $x $::core_urx] }
    return $found
}

set region [dict create]
foreach side {north south} edge {top bottom} {
    set open [openings [dict get $covered $side]]
    if {[llength $open] != 2} { error "pins: the $side edge has [llength $open] openings, not a corridor and an east strip" }
    foreach name {corridor east} span $open {
        lassign $span x0 x1
        dict set region $side $name [format "%s:%.2f-%.2f" $edge [expr {$x0 + $pin_edge_clearance}] [expr {$x1 - $pin_edge_clearance}]]
    }
}
dict set region west band [format "left:%.2f-%.2f" [expr {$band_lly + $pin_edge_clearance}] [expr {$band_ury - $pin_edge_clearance}]]

# PIN GROUPS
set placed {}
foreach {side opening patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    set names [lsort -unique $names]
    if {![llength $names]} { error "pins: no port matches $patterns" }
    set_io_pin_constraint -pin_names $names -region [dict get $region $side $opening]
    puts "pins: [llength $names] on $side $opening at [dict get $region $side $opening]"
    lappend placed {*}$names
}
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} { error "pins: port [get_name $port] is in no group" }
}

place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 2_pins
