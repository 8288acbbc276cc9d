source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/final.odb
set handoff $build_dir/handoff
file mkdir $handoff

# CLOCK PINS
# The ports are signals in the database. The abstract marks the clock inputs as clocks for the top's tree.
set clock_ports {clk_core clk_fabric}
foreach name $clock_ports { [[ord::get_db_block] findBTerm $name] setSigType CLOCK }

# ABSTRACT
# Every layer in use is blocked over the whole block, so the top routes only TopMetal2 across it.
set lef_file $handoff/lsu.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# READ BACK
set file [open $lef_file r]
set owner ""
set lef_layers [dict create]
set lef_clocks {}
while {[gets $file line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> owner]} {
        dict set lef_layers $owner {}
    } elseif {$owner ne "" && [regexp {^\s+USE CLOCK ;} $line]} {
        lappend lef_clocks $owner
    } elseif {[regexp {^  OBS} $line]} {
        set owner OBS
        dict set lef_layers OBS {}
    } elseif {[regexp {^  END} $line]} {
        set owner ""
    } elseif {$owner ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        dict lappend lef_layers $owner $layer
    }
}
close $file

# PINS
# Each port of the database is a pin with shapes on the same layers, and the supplies lie on TopMetal1 alone.
set missing {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    set pin_layers [expr {[dict exists $lef_layers $name] ? [lsort -unique [dict get $lef_layers $name]] : {}}]
    if {![llength $pin_layers] || $pin_layers ne $layers} { lappend missing "$name on {$pin_layers}, not {$layers}" }
}
fail_with "ports without their pin shapes in the abstract" $missing

set supply_faults {}
foreach net [list $supply_net $ground_net] {
    if {![dict exists $lef_layers $net] || [lsort -unique [dict get $lef_layers $net]] ne "TopMetal1"} {
        lappend supply_faults $net
    }
}
fail_with "supply pins not on TopMetal1" $supply_faults
if {[lsort $lef_clocks] ne [lsort $clock_ports]} { error "abstract marks {$lef_clocks} as clocks, not {$clock_ports}" }

# OBSTRUCTIONS
set blocked {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstructions [lsort -unique [expr {[dict exists $lef_layers OBS] ? [dict get $lef_layers OBS] : {}}]]
if {$obstructions ne [lsort $blocked]} { error "abstract blocks $obstructions, not $blocked" }
puts "abstract: [expr {[dict size $lef_layers] - 1}] pins, supplies on TopMetal1, blocked on [join $blocked {, }]"
