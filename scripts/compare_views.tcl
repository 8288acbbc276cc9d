# Port slacks of a timing view against the flat layout's: compare_views.tcl FLAT MODEL LABEL
# Each line is a port, its direction, and its setup and hold slack in ns or "none".
lassign $argv flat_file model_file label
# A view may read a port up to 5 ps better than the layout, for table interpolation, and up to 20 ps worse. A worse
# reading only costs the top margin, while a better one can hide a miss there.
set optimism 0.005
set pessimism 0.020

proc fail {message} {
    puts "views $::label: FAIL, $message"
    exit 1
}

proc read_slacks {file} {
    if {![file exists $file]} { fail "no slacks in $file" }
    set handle [open $file]
    set slacks {}
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 4 || [lindex $line 1] ni {input output}} { fail "unread line in $file: $line" }
        lassign $line port direction setup hold
        foreach value [list $setup $hold] {
            if {$value ne "none" && ![string is double -strict $value]} { fail "unread slack in $file: $line" }
        }
        dict set slacks $port [list $direction $setup $hold]
    }
    close $handle
    if {![dict size $slacks]} { fail "no slacks in $file" }
    return $slacks
}

set flat [read_slacks $flat_file]
set model [read_slacks $model_file]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} { fail "the view and the layout have different ports" }

# COMPARE
set misses {}
set worst {setup {0 -} hold {0 -}}
set compared 0
dict for {port values} $flat {
    foreach check {setup hold} index {1 2} {
        set expected [lindex $values $index]
        set found [lindex [dict get $model $port] $index]
        if {($expected eq "none") != ($found eq "none")} {
            lappend misses "$port $check: layout $expected, view $found"
            continue
        }
        if {$expected eq "none"} continue
        incr compared
        set difference [expr {$found - $expected}]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference $port]
        }
        if {$difference > $optimism || $difference < -$pessimism} {
            lappend misses [format "%s %s: layout %.4f, view %.4f ns" $port $check $expected $found]
        }
    }
}
if {!$compared} { fail "no timed port to compare" }
set summary [format "%d slacks, largest difference setup %+.4f ns at %s, hold %+.4f ns at %s" $compared \
    {*}[dict get $worst setup] {*}[dict get $worst hold]]
if {[llength $misses]} {
    puts "views $label: [llength $misses] slacks are over $optimism ns better or $pessimism ns worse in the view, or timed on one side only"
    foreach miss [lrange $misses 0 9] { puts "  $miss" }
    fail $summary
}
puts "views $label: PASS, $summary"
