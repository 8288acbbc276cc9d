# SRAM OUTPUT REGISTERS
# Every register behind an SRAM read output moves next to that pin, just outside the macro's halo, so that the read
# has no wire to cross. Buffers and inverter pairs that repair put between the pin and the register go, and the
# legalizer then takes each register to the nearest free site.
set block [ord::get_db_block]
set moved 0
set unbuffered 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set facing_up [expr {[$macro getOrient] eq "MX"}]
    foreach output [$macro getITerms] {
        if {![string match B_DOUT* [[$output getMTerm] getName]]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
        if {[llength $loads] != 1} { error "SRAM output [$macro getName]/[[$output getMTerm] getName] has [llength $loads] loads" }
        set load [lindex $loads 0]
        set cell [$load getInst]
        set chain {}
        while {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            lappend chain $cell
            set after [[lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
            set next [lmap iterm [$after getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $next] != 1} { error "[$cell getName] behind an SRAM output drives [llength $next] loads" }
            set load [lindex $next 0]
            set cell [$load getInst]
        }
        set inverters [llength [lsearch -all -regexp [lmap inst $chain { [$inst getMaster] getName }] {_inv_}]]
        if {$inverters % 2} { error "SRAM output [$macro getName]/[[$output getMTerm] getName] reaches its register inverted" }
        if {[llength $chain]} {
            $load disconnect
            set nets {}
            foreach inst $chain {
                foreach iterm [$inst getITerms] {
                    set other [$iterm getNet]
                    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other getName] ne [$net getName]} {
                        dict set nets [$other getName] $other
                    }
                }
            }
            foreach inst $chain { odb::dbInst_destroy $inst }
            foreach other [dict values $nets] { odb::dbNet_destroy $other }
            $load connect $net
            incr unbuffered [llength $chain]
        }
        if {![[$cell getMaster] isSequential]} { error "SRAM output [$macro getName]/[[$output getMTerm] getName] loads [$cell getName], no register" }
        lassign [$output getAvgXY] found x y
        set width [[$cell getMaster] getWidth]
        set offset [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
        set height [[$cell getMaster] getHeight]
        set y [expr {$facing_up ? $y + $offset : $y - $offset - $height}]
        $cell setLocation [expr {$x - $width / 2}] $y
        $cell setPlacementStatus PLACED
        incr moved
    }
}
puts "sram outputs: $moved registers moved to their pins, $unbuffered buffers taken out"

