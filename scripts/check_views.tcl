source flow/settings.tcl
set_thread_count $threads
set handoff $build_dir/handoff
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set out $::env(VIEW_SLACKS)

# CORNER
switch -- $corner {
    slow_1p08V_125C { set libs $slow_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    typ_1p20V_25C {
        set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach master $sram_masters { lappend libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    }
    default { error "no Liberty for the corner $corner" }
}

# CONSTRAINTS
# The mode's hand-off constraints at this corner, with the port delays counted from the clock edge at the ports
# instead of from the reference registers, which the wrapper does not have, so that the flat layout and the view see
# the same launch and capture times. The view's timing checks carry the block's OCV derates but its delay arcs do not,
# so the top around it keeps the derates and drops only the exceptions inside the block.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set handoff_sdc $handoff/lsu_${mode}_$corner.sdc
set source [open $handoff_sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set crossings 0
foreach line $lines {
    if {[regexp {^# ([A-Z][A-Z -]+)$} $line -> section]} { set crossings [expr {$section eq "CLOCK CROSSINGS"}] }
    if {[regexp {^(set_driving_cell|source) } $line]} continue
    if {[regexp {^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{[^\}]+\}\]\]$} $line -> name clock]} {
        lappend kept "set $name {-clock $clock}"
        continue
    }
    if {$side eq "model" && $crossings} continue
    lappend kept $line
}
if {[llength [lsearch -all -regexp $kept {^set (core|fabric) \{-clock }]] != 2} {
    error "check_views: the port budgets' reference registers were not found in $handoff_sdc"
}
set sdc [file tempfile sdc_file .sdc]
puts $sdc [join $kept \n]
close $sdc

# DESIGN
# The flat side is the routed layout with its extraction at this corner. The model side is the view alone in a
# wrapper with the same ports, placed by its abstract.
if {$side eq "flat"} {
    read_db $build_dir/final.odb
    foreach lib $libs { read_liberty $lib }
    set spef $handoff/lsu_$corner.spef
} elseif {$side eq "model"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $handoff/lsu.lef
    foreach lib $libs { read_liberty $lib }
    set view [dict get {func lsu shift lsu_shift} $mode]
    read_liberty [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : "$handoff/${view}_$corner.lib"}]
    set ports {}
    set declarations {}
    set netlist [open $build_dir/final.v]
    set inside 0
    while {[gets $netlist line] >= 0} {
        if {[regexp {^module lsu \(} $line]} { set inside 1; continue }
        if {!$inside} continue
        if {[regexp {^ wire} $line]} break
        if {[regexp {^ (input|output)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations " $direction $range $name;"
        }
    }
    close $netlist
    if {![llength $ports]} { error "check_views: no ports of lsu found in $build_dir/final.v" }
    set wrapper [file tempfile wrapper_file .v]
    puts $wrapper "module lsu_view ([join $ports {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper " lsu u_lsu ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
    puts $wrapper endmodule
    close $wrapper
    read_verilog $wrapper_file
    link_design lsu_view
    file delete $wrapper_file
} else {
    error "check_views: no side $side"
}
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_file
set text [utl::teeStringEnd]
file delete $sdc_file
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
if {[llength $unmatched]} { error "check_views: constraints match nothing: [join $unmatched {; }]" }
set_propagated_clock [all_clocks]
if {$side eq "flat"} { read_spef $spef }

# PORT SLACKS
# Worst setup and hold slack through each signal port, or "none" where no constrained path passes it.
set clocks [get_ports {clk_core clk_fabric}]
set file [open $out w]
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clocks $port] >= 0} continue
    set name [get_full_name $port]
    set values {}
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {$slack eq "" || abs($slack) > 1e20} {
            lappend values none
        } else {
            lappend values [format %.4f $slack]
            incr timed
        }
    }
    puts $file "$name [get_property $port direction] [join $values]"
}
close $file
if {!$timed} { error "check_views: no port of the $side side is timed" }
puts "check_views: $side $mode $corner, $timed port slacks in $out"
