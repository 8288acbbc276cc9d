# SRAM READ CLOCKS
# Each SRAM's read clock moves up its branch of the tree, one buffer at a time, until it arrives no later than the
# earliest of the registers behind its outputs. Arrivals are the midpoint of early and late at the slow corner.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} { error "no clk_core arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

set block [ord::get_db_block]
estimate_parasitics -placement
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    set registers {}
    foreach output [$macro getITerms] {
        if {![string match B_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm ne $output} { lappend registers [[$iterm getInst] getName] }
        }
    }
    set earliest [tcl::mathfunc::min {*}[lmap register $registers { clock_arrival [get_pins $register/CLK] }]]
    set clock [$macro findITerm B_CLK]
    set moves 0
    while {[set arrival [clock_arrival [get_pins $name/B_CLK]]] > $earliest} {
        set net [$clock getNet]
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            error "$name/B_CLK arrives at $arrival ns, after its registers at $earliest ns, and has no buffer above it"
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[llength [$parent getITerms]] - 1 >= $cts_cluster_size} {
            error "$name/B_CLK arrives at $arrival ns, after its registers at $earliest ns, and [$parent getName] is full"
        }
        $clock disconnect
        $clock connect $parent
        incr moves
        estimate_parasitics -placement
    }
    puts [format "sram clock: %s/B_CLK %.4f ns, its %d registers from %.4f ns, %d levels up" \
        $name $arrival [llength $registers] $earliest $moves]
}


# LATE CLOCKS
# The head-match flags load from a compare against the request inputs and have time to spare after them, so their
# clock comes later by a chain of clock buffers. A register behind a clock gate that drives only the group is
# delayed at the gate's clock pin, and any other at its own. Each chain grows until its registers arrive the given
# delay after they did on the balanced tree, but no later than the given margin after the registers' mean arrival,
# because sign-off holds registers on port paths near the mean.
set master [[ord::get_db] findMaster $late_clock_buffer]
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {$cell eq $::clock_gate_cell} { return $inst }
        if {![string match sg13g2_buf_* $cell]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}
proc leaves_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[leaves_below [[$inst findITerm X] getNet]]
        } else {
            lappend found [$inst getName]
        }
    }
    return $found
}

set arrivals {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} continue
    if {![catch { clock_arrival [get_pins [$inst getName]/CLK] } arrival]} { lappend arrivals $arrival }
}
set total 0.0
foreach arrival $arrivals { set total [expr {$total + $arrival}] }
set latest [expr {$total / [llength $arrivals] + $late_clock_mean_margin}]
puts [format "late clock: %d registers, mean arrival %.4f ns, latest allowed %.4f ns" [llength $arrivals] \
    [expr {$latest - $late_clock_mean_margin}] $latest]
set chain 0
foreach {pattern delay} $late_clock_registers {
    set group [lmap inst [$block getInsts] {
        expr {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
    }]
    if {[llength $group] == 0} { error "late clocks: no register matches $pattern" }
    set names [lmap inst $group { $inst getName }]
    set sinks {}
    set measured {}
    foreach inst $group {
        set gate [gate_above [$inst findITerm CLK]]
        set sink [$inst findITerm CLK]
        if {$gate ne ""} {
            set others [lmap leaf [leaves_below [[$gate findITerm GCLK] getNet]] { expr {$leaf in $names ? [continue] : $leaf} }]
            if {[llength $others] == 0} { set sink [$gate findITerm CLK] }
        }
        dict set sinks $sink [[$sink getNet] getName]
        dict lappend measured $sink [get_pins [$inst getName]/CLK]
    }
    set groups {}
    dict for {sink net} $sinks { dict lappend groups $net $sink }
    dict for {net members} $groups {
        set pins [concat {*}[lmap sink $members { dict get $measured $sink }]]
        set target [expr {min([tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]] + $delay, $latest)}]
        set source [[lindex $members 0] getNet]
        lassign [[[lindex $members 0] getInst] getLocation] x y
        set stages 0
        while {[tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]] + $late_clock_step < $target} {
            if {$stages == $late_clock_stages} { error "late clocks: $pattern under $net still early after $stages buffers" }
            set buffer [odb::dbInst_create $block $master late_clock_[incr chain]]
            set output [odb::dbNet_create $block late_clock_net_$chain]
            $output setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $output
            foreach sink $members {
                $sink disconnect
                $sink connect $output
            }
            set source $output
            incr stages
            estimate_parasitics -placement
        }
        puts [format "late clock: %d sinks of %s under %s, %d buffers, %.4f ns" [llength $members] $pattern $net $stages \
            [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]]]
    }
}

# EARLY CLOCKS
# Registers that start a single-cycle loop and sit low on the tree move up it, their clock gate if it drives only
# them, one buffer at a time, until they arrive no later than the registers' mean. A full net above ends the climb.
if {[info exists early_clock_registers]} {
    set mean [expr {$latest - $late_clock_mean_margin}]
    foreach pattern $early_clock_registers {
        set group [lmap inst [$block getInsts] {
            expr {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
        }]
        if {[llength $group] == 0} { error "early clocks: no register matches $pattern" }
        set names [lmap inst $group { $inst getName }]
        set sinks {}
        foreach inst $group {
            set sink [$inst findITerm CLK]
            set gate [gate_above $sink]
            if {$gate ne ""} {
                set others [lmap leaf [leaves_below [[$gate findITerm GCLK] getNet]] { expr {$leaf in $names ? [continue] : $leaf} }]
                if {[llength $others] == 0} { set sink [$gate findITerm CLK] }
            }
            dict lappend sinks $sink [get_pins [$inst getName]/CLK]
        }
        dict for {sink pins} $sinks {
            set moves 0
            while {[set arrival [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]]] > $mean} {
                set net [$sink getNet]
                set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
                if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
                set parent [[[$driver getInst] findITerm A] getNet]
                if {[llength [$parent getITerms]] - 1 >= $cts_cluster_size} break
                $sink disconnect
                $sink connect $parent
                incr moves
                estimate_parasitics -placement
            }
            puts [format "early clock: %d registers of %s at %s/%s, %d levels up, %.4f ns against the mean %.4f ns" \
                [llength $pins] $pattern [[$sink getInst] getName] [[$sink getMTerm] getName] $moves $arrival $mean]
        }
    }
}

global_connect
