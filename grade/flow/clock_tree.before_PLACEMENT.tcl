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

