# Chain lengths and end flops from the scan stitch record, as declarations for the scan shift testbench.
# The record holds one line per chain: "chain N, LENGTH flops, FIRST to LAST", with names as the layout database
# prints them (brackets escaped).
proc stop {text} {
    puts stderr "scan_chains: $text"
    exit 1
}

lassign $argv record target
if {$record eq "" || $target eq ""} { stop "usage: scan_chains.tcl RECORD TARGET" }
set chain_count 8

set in [open $record]
set chains [dict create]
while {[gets $in line] >= 0} {
    if {![regexp {chain (\d+), (\d+) flops, (\S+) to (\S+)} $line -> index length first last]} continue
    set last [string trimright $last ,]
    if {[dict exists $chains $index]} { stop "chain $index twice in $record" }
    dict set chains $index [list $length $first $last]
}
close $in

for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $chains $index]} { stop "chain $index missing from $record" }
}
if {[dict size $chains] != $chain_count} { stop "[dict size $chains] chains in $record" }

# Every name is written as an escaped identifier, which also stands for a plain one.
proc probe {name} {
    return "dut.\\[string map {\\\[ \[ \\\] \]} $name] .Q"
}

set lengths {}
set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [dict get $chains $index] length first last
    lappend lengths $length
    lappend heads "assign chain_head\[$index\] = [probe $first];"
    lappend tails "assign chain_tail\[$index\] = [probe $last];"
}

set out [open $target w]
puts $out "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join $lengths {, }]};"
puts $out ""
puts $out "wire \[[expr {$chain_count - 1}]:0\] chain_head;"
puts $out "wire \[[expr {$chain_count - 1}]:0\] chain_tail;"
puts $out [join $heads \n]
puts $out [join $tails \n]
close $out
