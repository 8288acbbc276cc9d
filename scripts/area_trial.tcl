source flow/settings.tcl
set_thread_count $threads

set stage $::env(AREA_TRIAL_STAGE)
set trial $::env(AREA_TRIAL)
set stages {
    1_floorplan 2_pins 3_scan_swap 4_pdn 5_place_global 6_scan_stitch 7_place_detail 8_clock_tree 9_repair_tree
    10_route_global 11_route_detail 12_route_repair
}
set listing_dir $build_dir/area_cells

# STAGE DATABASE
# The trial works on the stage's database in memory and writes nothing back.
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
load_scenes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[lsearch $stages $stage] < [lsearch $stages 10_route_global]} {
    set parasitics -placement
    set adjustments $layer_adjustments
} else {
    set parasitics -global_routing
    set adjustments $route_layer_adjustments
}
foreach {layer share} $adjustments { set_global_routing_layer_adjustment $layer $share }

proc cell_area {} {
    set sum 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
        set sum [expr {$sum + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $sum
}

proc measure {label} {
    estimate_parasitics $::parasitics
    puts [format "area_trial: %s %s, cells %.0f um2" $::trial $label [cell_area]]
    report_scenes
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [string trim [utl::teeStringEnd]]
    puts "area_trial: [expr {$text eq "" ? 0 : [llength [split $text \n]]}] report lines of electrical violations"
}

# Names that first appear at a stage, from the listings of the area report.
proc inserted_at {inserting prefix} {
    set previous [lindex $::stages [lsearch $::stages $inserting]-1]
    set before [dict create]
    set in [open $::listing_dir/$previous.txt]
    while {[gets $in line] >= 0} { dict set before [lindex $line 0] 1 }
    close $in
    set names {}
    set in [open $::listing_dir/$inserting.txt]
    while {[gets $in line] >= 0} {
        set name [lindex $line 0]
        if {![dict exists $before $name] && [string match $prefix* $name]} { lappend names $name }
    }
    close $in
    return $names
}

proc remove_named {insts what} {
    puts "area_trial: removing [llength $insts] $what"
    if {![llength $insts]} { error "area_trial: no $what to remove" }
    remove_buffers $insts
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

measure before

# TRIALS
switch -- $trial {
    none {}
    recover {
        set margin [expr {[info exists ::env(AREA_TRIAL_MARGIN)] ? $::env(AREA_TRIAL_MARGIN) : $setup_margin}]
        repair_timing -recover_power 100 -setup_margin $margin -hold_margin $hold_margin
    }
    recover_all {
        repair_timing -recover_power 100
    }
    placement_buffers {
        set insts {}
        foreach name [inserted_at 5_place_global rebuffer] {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend insts $inst }
        }
        remove_named $insts "buffers of timing-driven placement"
    }
    hold_cells {
        set insts {}
        foreach name [inserted_at $::env(AREA_TRIAL_INSERTED) hold] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} { lappend insts $inst }
        }
        remove_named $insts "hold cells"
    }
    slack_buffers {
        # A buffer goes when the paths through it and through its driver keep the given setup slack, it leaves 0.3 ns
        # of hold, and the merged net stays within the fanout and span given. They are taken one by one, so that
        # each merged net is judged as it stands.
        set least $::env(AREA_TRIAL_SLACK)
        set fanout $::env(AREA_TRIAL_FANOUT)
        set span $::env(AREA_TRIAL_SPAN)
        set candidates {}
        set in [open $listing_dir/$stage.txt]
        while {[gets $in line] >= 0} {
            lassign $line name class master
            if {$class ni {timing_buffer wire_length electrical logic_repeater} || ![string match sg13g2_buf_* $master]} continue
            set inst [$block findInst $name]
            if {[$inst isDoNotTouch]} continue
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
            set driver ""
            foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq "" || [lsearch -exact [lmap iterm [$output getITerms] { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
            set out_pin [pin_of [$inst findITerm X]]
            if {[get_property $out_pin slack_max] < $least || [get_property [pin_of $driver] slack_max] < $least} continue
            if {[get_property $out_pin slack_min] < 0.3} continue
            lappend candidates $inst
        }
        close $in
        set removed 0
        foreach inst $candidates {
            set loads 0
            set xs {}
            set ys {}
            foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $inst} continue
                    if {[$iterm isInputSignal]} { incr loads }
                    lassign [$iterm getAvgXY] found x y
                    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
                    lappend xs $x
                    lappend ys $y
                }
            }
            set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
            if {$loads > $fanout || $extent > $span} continue
            remove_buffers [list $inst]
            incr removed
        }
        puts "area_trial: removed $removed of [llength $candidates] buffers with $least ns of slack"
    }
    default { error "area_trial: no trial $trial" }
}
measure after

# REPAIR AFTER THE TRIAL
# The stage's own repair, run again, shows what the removal costs once limits and timing are mended.
if {[info exists ::env(AREA_TRIAL_REPAIR)]} {
    repair_design -case_ports
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
    measure repaired
}
