# Copy of a scan-stitched netlist in which the scan inputs fed by two nets are swapped.
lassign $argv source target first second
if {$second eq ""} { error "usage: scan_swap.tcl SOURCE TARGET NET NET" }

proc pin_text {net} {
    if {[string index $net 0] eq "\\"} { append net " " }
    return ".SCD($net)"
}

proc occurrences {text pattern} {
    set count 0
    set start 0
    while {[set found [string first $pattern $text $start]] >= 0} {
        incr count
        set start [expr {$found + 1}]
    }
    return $count
}

set in [open $source]
set text [read $in]
close $in

foreach net [list $first $second] {
    set count [occurrences $text [pin_text $net]]
    if {$count != 1} { error "scan_swap: $count scan inputs on $net in $source" }
}

set marker "\x01"
set text [string map [list [pin_text $first] $marker] $text]
set text [string map [list [pin_text $second] [pin_text $first]] $text]
set text [string map [list $marker [pin_text $second]] $text]

set out [open $target w]
puts -nonewline $out $text
close $out
