source flow/settings.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final.spef"}]
set_thread_count $threads

# TARGETS
set latency_limit [expr {[info exists ::env(CLOCK_LATENCY_LIMIT)] ? $::env(CLOCK_LATENCY_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set clock clk_core

# CORNERS AND MODES
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters { lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
set corners [list slow $slow_libs typical $typical_libs fast $fast_libs]
read_db $database
foreach lib [concat $slow_libs $typical_libs $fast_libs] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
foreach mode {func shift} {
    foreach {corner libs} $corners { define_scene ${mode}_$corner -mode $mode -liberty $libs }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_wire_values

# PARASITICS
# Extracted wires of the final layout where they exist, else the placement estimate, and the report says which.
if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set corner [scene_corner $name]
        read_spef -corner $name [expr {$corner eq "typical" ? $spef : "[file rootname $spef]_$corner.spef"}]
    }
    set wires "extracted ($spef and its corner copies)"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# SINKS
# Rising-edge register clock pins of the clock, without clock gates, and every SRAM clock pin.
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[get_property [get_lib_cells -of_objects $cell] name] eq $clock_gate_master} continue
    lappend sinks $pin
}
set registers [llength $sinks]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} { lappend sinks [get_pins "[$inst getName]/$name"] }
}
set macro_pins [expr {[llength $sinks] - $registers}]
if {$registers == 0 || $macro_pins == 0} { error "clock_report: $registers register and $macro_pins SRAM clock pins found" }

# MEASURE
# Insertion delay is the latest late arrival at a sink. Skew is taken between sinks at the midpoint of their early and
# late arrivals, so that the derates do not count as skew.
puts "clock $clock over $registers register and $macro_pins SRAM clock pins, wires $wires"
puts [format "%-6s %-8s %10s %10s %10s %10s  %s" mode corner earliest latest insertion skew verdict]
set faults 0
set previous ""
foreach mode {func shift} {
    foreach {corner libs} $corners {
        set scene ${mode}_$corner
        set low inf
        set high -inf
        set latest -inf
        set unclocked 0
        foreach pin $sinks {
            with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { incr unclocked; continue }
            set middle [expr {($early + $late) / 2}]
            set low [expr {min($low, $middle)}]
            set high [expr {max($high, $middle)}]
            set latest [expr {max($latest, $late)}]
        }
        set skew [expr {$high - $low}]
        set reasons {}
        if {$unclocked} { lappend reasons "$unclocked sinks without a clock arrival" }
        if {$latest > $latency_limit} { lappend reasons "insertion delay over $latency_limit ns" }
        if {$skew > $skew_limit} { lappend reasons "skew over $skew_limit ns" }
        if {"$latest $skew" eq $previous} { lappend reasons "the same figures as the scene before" }
        set previous "$latest $skew"
        set verdict pass
        if {[llength $reasons]} {
            set verdict "FAIL, [join $reasons {, }]"
            incr faults
        }
        puts [format "%-6s %-8s %10.3f %10.3f %10.3f %10.3f  %s" $mode $corner $low $high $latest $skew $verdict]
    }
}
if {$faults} { error "clock_report: $faults of 6 scenes over the limits of $latency_limit ns insertion delay and $skew_limit ns skew" }
puts "clock_report: insertion delay at most $latency_limit ns and skew at most $skew_limit ns in every scene"
