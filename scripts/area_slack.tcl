source flow/settings.tcl
set_thread_count $threads

# ROUTED LAYOUT
read_db $build_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
load_scenes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_spef $build_dir/final.spef
report_scenes

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
    }
    error "area_slack: [$inst getName] has no output"
}

# HOLD CELLS
# Worst hold slack of the paths through each hold cell, in bins of 50 ps.
set bins [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]} [$inst getName]]} continue
    set slack [get_property [output_pin $inst] slack_min]
    dict incr bins [format %.2f [expr {floor($slack * 20) / 20}]]
}
puts "hold cells by hold slack (ns, from): [lsort -stride 2 -real -index 0 $bins]"

# ONE SIZE DOWN
# Cells above their smallest drive outside the clock tree, by the setup slack of the paths through them.
set limits {0.5 1.0 2.0}
set count [dict create]
set gain [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> family drive]} continue
    if {$family in {sg13g2_fill sg13g2_decap}} continue
    if {$drive == 1 || [$inst isDoNotTouch] || [string match clk* [$inst getName]]} continue
    set smaller ""
    foreach size {8 4 2 1} {
        if {$size < $drive && [$db findMaster ${family}_$size] ne "NULL"} {
            set smaller [$db findMaster ${family}_$size]
            break
        }
    }
    if {$smaller eq ""} continue
    set slack [get_property [output_pin $inst] slack_max]
    set area [expr {([$master getWidth] * [$master getHeight] - [$smaller getWidth] * [$smaller getHeight]) / 1e6}]
    foreach limit $limits {
        if {$slack <= $limit} continue
        dict incr count $limit
        dict set gain $limit [expr {([dict exists $gain $limit] ? [dict get $gain $limit] : 0.0) + $area}]
    }
}
foreach limit $limits {
    puts [format "one size down over %.1f ns of setup slack: %d cells, %.0f um2" $limit \
        [expr {[dict exists $count $limit] ? [dict get $count $limit] : 0}] \
        [expr {[dict exists $gain $limit] ? [dict get $gain $limit] : 0.0}]]
}

# ROOTS BEHIND CLOCK GATES
# Each root buffer that a clock gate drives, by its master and what it drives.
set roots [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_0_* [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
    }
    if {$driver ne $clock_gate_master} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
    }]
    set kind [expr {[llength [lsearch -all -inline -not -glob $loads sg13g2_*dfrbp*]] ? "buffers" : "registers"}]
    dict incr roots "[[$inst getMaster] getName] driving [llength $loads] $kind"
}
dict for {key number} $roots { puts "root behind a clock gate: $number x $key" }
