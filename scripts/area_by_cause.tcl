source flow/settings.tcl

set stages {
    1_floorplan 2_pins 3_scan_swap 4_pdn 5_place_global 6_scan_stitch 7_place_detail 8_clock_tree 9_repair_tree
    10_route_global 11_route_detail 12_route_repair
}
set listing_dir $build_dir/area_cells

# CELL CLASSES
# A cell is classed by its master first and then by the name that the inserting step gave it.
proc repeater {master} {
    expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master] ||
        [string match {sg13g2_dlygate*} $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# A hold buffer serves an SRAM when the chain of repeaters behind it ends on a macro pin.
proc hold_target {inst} {
    set queue [list $inst]
    set visited 0
    while {[llength $queue] && $visited < 64} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr visited
        set net [output_net $current]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} { return hold_sram }
            if {[repeater [$master getName]]} { lappend queue $load }
        }
    }
    return hold_other
}

proc cell_class {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- $master {
        sg13g2_fill_* - sg13g2_decap_* { return "" }
        sg13g2_tie* { return ties }
        sg13g2_*dfrbp* { return registers }
        sg13g2_antennanp { return antenna }
    }
    if {$master eq $::clock_gate_master} { return clock_gates }
    switch -regexp -- $name {
        {^clk(buf|load|inv)} { return clock_tree }
        {^hold[0-9]} { return [hold_target $inst] }
        {^(input|output)[0-9]} - {^scan_(en|mode)_port} - {^scan_(in|out)_buffer_} { return port_buffers }
        {^reset_tree_} { return reset_tree }
        {^scan_en_tree_} { return scan_enable_tree }
        {^max_length[0-9]} { return wire_length }
        {^(fanout|load_slew|max_cap|split)[0-9]} { return electrical }
        {^rebuffer[0-9]} { return timing_buffer }
        {^(remap|clone)[0-9]} { return timing_logic }
        {^ANTENNA} { return antenna }
    }
    if {[repeater $master]} { return logic_repeater }
    return logic
}

# LISTING OF ONE STAGE
if {[info exists ::env(AREA_STAGE)]} {
    set stage $::env(AREA_STAGE)
    read_db $build_dir/$stage.odb
    set block [ord::get_db_block]
    file mkdir $listing_dir
    set out [open $listing_dir/$stage.txt w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set class [cell_class $inst]
        if {$class eq ""} continue
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        puts $out [list [$inst getName] $class [$master getName] $area]
    }
    close $out
    puts "area_by_cause: $stage listed"
    exit
}

# CAUSES
set causes {
    scan_flops        "scan flops"
    ties              "tie cells"
    port_buffers      "port buffers"
    reset_tree        "reset tree"
    scan_enable_tree  "scan enable tree"
    placement         "timing-driven placement"
    wire_length       "wire-length repair"
    electrical        "slew, load and fanout repair"
    clock_tree        "clock tree"
    setup_buffers     "setup repair, buffers"
    setup_logic       "setup repair, logic rebuilt"
    sizing            "sizing in repair"
    hold_sram         "hold repair, SRAM inputs"
    hold_other        "hold repair, other ends"
    antenna           "antenna diodes"
    other             "other"
}

proc stage_kind {stage} {
    switch -- $stage {
        3_scan_swap { return scan }
        5_place_global { return placement }
        7_place_detail - 9_repair_tree - 10_route_global - 12_route_repair { return repair }
    }
    return none
}

proc cause_of_class {class born} {
    switch -- $class {
        timing_buffer { return [expr {$born eq "5_place_global" ? "placement" : "setup_buffers"}] }
        timing_logic { return [expr {$born eq "5_place_global" ? "placement" : "setup_logic"}] }
        ties - port_buffers - reset_tree - scan_enable_tree - wire_length - electrical - clock_tree - hold_sram -
        hold_other - antenna { return $class }
    }
    return ""
}

proc cause_of_removal {class born stage} {
    set cause [cause_of_class $class $born]
    if {$cause ne ""} { return $cause }
    switch -- [stage_kind $stage] {
        placement { return placement }
        repair { return [expr {$class eq "logic_repeater" ? "setup_buffers" : "setup_logic"}] }
    }
    return other
}

proc cause_of_resize {class stage} {
    switch -- [stage_kind $stage] {
        scan { return [expr {$class eq "registers" ? "scan_flops" : "other"}] }
        placement { return placement }
        repair { return sizing }
    }
    return other
}

proc value_of {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc add {table_name key value} {
    upvar $table_name table
    dict set table $key [expr {[value_of $table $key] + $value}]
}

proc read_listing {file} {
    set cells [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign $line name class master area
        dict set cells $name [list $class $master $area]
    }
    close $in
    return $cells
}

# STAGE BY STAGE
set present {}
foreach stage $stages {
    if {[file exists $listing_dir/$stage.txt]} { lappend present $stage }
}
if {[llength $present] < 2} { error "area_by_cause: fewer than two stage listings in $listing_dir" }

set area [dict create]
set count [dict create]
set born [dict create]
set inserted_by [dict create]
set resized [dict create]
set stage_area [dict create]
set previous ""
foreach stage $present {
    set cells [read_listing $listing_dir/$stage.txt]
    set total 0.0
    dict for {name cell} $cells { set total [expr {$total + [lindex $cell 2]}] }
    dict set stage_area $stage $total
    if {$previous eq ""} {
        dict for {name cell} $cells { dict set born $name $stage }
        set previous $stage
        set previous_cells $cells
        continue
    }
    set up 0
    set down 0
    set resize_area 0.0
    dict for {name cell} $cells {
        lassign $cell class master cell_area
        if {![dict exists $previous_cells $name]} {
            dict set born $name $stage
            set cause [cause_of_class $class $stage]
            if {$cause eq ""} { set cause other }
            dict incr count "$cause $stage"
            add area "$cause $stage" $cell_area
            dict set inserted_by $name [list $cause $stage $cell_area]
            continue
        }
        lassign [dict get $previous_cells $name] old_class old_master old_area
        if {$old_master eq $master} continue
        set cause [cause_of_resize $old_class $stage]
        add area "$cause $stage" [expr {$cell_area - $old_area}]
        if {$cell_area > $old_area} { incr up } elseif {$cell_area < $old_area} { incr down }
        set resize_area [expr {$resize_area + $cell_area - $old_area}]
    }
    dict for {name cell} $previous_cells {
        if {[dict exists $cells $name]} continue
        lassign $cell class master cell_area
        set cause [cause_of_removal $class [dict get $born $name] $stage]
        dict incr count "$cause $stage" -1
        add area "$cause $stage" [expr {-$cell_area}]
    }
    dict set resized $stage [list $up $down $resize_area]
    set previous $stage
    set previous_cells $cells
}
set last_cells $cells
set first [lindex $present 0]
set last [lindex $present end]

# TABLES
set changed {}
set previous $first
foreach stage [lrange $present 1 end] {
    lassign [dict get $resized $stage] up down
    if {abs([dict get $stage_area $stage] - [dict get $stage_area $previous]) > 0.01 || $up + $down > 0} {
        lappend changed $stage
    }
    set previous $stage
}

proc row {label values} {
    set line [format "%-46s" $label]
    foreach value $values { append line [format " %10s" $value] }
    puts $line
}

proc stage_label {stage} { regsub {^[0-9]+_} $stage {} }

foreach {what unit} {area um2 count cells} {
    puts ""
    puts "Change in standard-cell $what ($unit) by cause, $first to $last"
    row cause [concat [lmap stage $changed { stage_label $stage }] total]
    set sums [lrepeat [llength $changed] 0.0]
    dict for {cause label} $causes {
        set values {}
        set sum 0.0
        foreach stage $changed index [lsearch -all $changed *] {
            set value [value_of [set $what] "$cause $stage"]
            lappend values [format %.0f $value]
            set sum [expr {$sum + $value}]
            lset sums $index [expr {[lindex $sums $index] + $value}]
        }
        if {$sum == 0 && ![llength [lsearch -all -not $values 0]]} continue
        row $label [concat $values [format %.0f $sum]]
    }
    row total [concat [lmap value $sums { format %.0f $value }] [format %.0f [tcl::mathfunc::round [expr [join $sums +]]]]]
}

puts ""
puts "Standard-cell area by stage (um2)"
foreach stage $present { row [stage_label $stage] [list [format %.1f [dict get $stage_area $stage]]] }
set growth [expr {[dict get $stage_area $last] - [dict get $stage_area $first]}]
puts [format "growth %.1f um2 (%.1f %%)" $growth [expr {100.0 * $growth / [dict get $stage_area $first]}]]

puts ""
puts "Resized cells by stage: larger, smaller, area change (um2)"
foreach stage $changed {
    lassign [dict get $resized $stage] up down delta
    row [stage_label $stage] [list $up $down [format %.0f $delta]]
}

# WHAT SURVIVES
# Cells that a step inserted, by cause and inserting stage, against what is left of them at the last stage.
puts ""
puts "Inserted cells by cause and stage, and those left at $last: count, area (um2)"
row "" {inserted area left area}
set lifetime [dict create]
dict for {name birth} $inserted_by {
    lassign $birth cause stage cell_area
    set key [list $cause $stage]
    dict incr lifetime "$key count"
    add lifetime "$key area" $cell_area
    if {[dict exists $last_cells $name]} {
        dict incr lifetime "$key left"
        add lifetime "$key left_area" [lindex [dict get $last_cells $name] 2]
    }
}
foreach stage $present {
    dict for {cause label} $causes {
        set key [list $cause $stage]
        if {![dict exists $lifetime "$key count"]} continue
        row "$label, [stage_label $stage]" [list [dict get $lifetime "$key count"] \
            [format %.0f [dict get $lifetime "$key area"]] [value_of $lifetime "$key left"] \
            [format %.0f [value_of $lifetime "$key left_area"]]]
    }
}
