if {[llength $argv] != 5} {
    puts stderr "usage: tclsh eco/changed_instances.tcl BASE_DEF ECO_DEF BASE_CLOCKS ECO_CLOCKS OUTPUT"
    exit 2
}
lassign $argv base_def eco_def base_clocks eco_clocks output
source flow/settings.tcl

# CELL KINDS
# Macros, fill, well taps and antenna diodes go by their LEF class, registers and clock gates by their Liberty function.
set kinds [dict create]
foreach lef [concat [list $cell_lef] [lmap master $sram_masters { list $kit/sg13g2_sram/lef/$master.lef }]] {
    set file [open $lef]
    set macro ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro eq "" || ![regexp {^\s*CLASS\s+([A-Z]+)\s*([A-Z]*)} $line -> class subclass]} continue
        switch -- "$class $subclass" {
            "BLOCK " - "BLOCK BLACKBOX" { dict set kinds $macro macro }
            "CORE SPACER" { dict set kinds $macro fill }
            "CORE WELLTAP" { dict set kinds $macro tap }
            "CORE ANTENNACELL" { dict set kinds $macro antenna }
        }
        set macro ""
    }
    close $file
}
set file [open [lindex $slow_libs 0]]
set cell ""
set functions [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {$cell eq ""} continue
    if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
        dict set kinds $cell clock_gate
    } elseif {[regexp {^\s*(ff|latch)\s*\(} $line] && ![dict exists $kinds $cell]} {
        dict set kinds $cell register
    } elseif {[regexp {^\s*function\s*:\s*"\(?([A-Za-z_][A-Za-z_0-9]*)\)?"} $line -> input]} {
        dict set functions $cell $input
    }
}
close $file
# A cell whose output follows one input unchanged is a buffer, delay cells included.
dict for {cell input} $functions {
    if {![dict exists $kinds $cell]} { dict set kinds $cell buffer }
}
foreach kind {macro fill register clock_gate buffer} {
    if {$kind ni [dict values $kinds]} { error "no $kind cell found in the LEF and Liberty files" }
}

# DEF
# Components with master, place and orientation, pins with layer and place, and the instances on each clock net.
proc read_def {path} {
    set components [dict create]
    set pins [dict create]
    set clock_pins [dict create]
    set file [open $path]
    set section ""
    set header ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^(COMPONENTS|PINS|NETS) } $line -> section]} continue
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        switch -- $section {
            COMPONENTS {
                if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                        $line -> name master x y orient]} {
                    dict set components $name [list $master $x $y $orient]
                } elseif {[regexp {^\s*-\s} $line]} {
                    error "$path: unread component line: $line"
                }
            }
            PINS {
                if {[regexp {^\s*-\s+(\S+)} $line -> pin]} continue
                if {[regexp {^\s*\+\s+LAYER\s+(\S+)} $line -> layer]} { dict set pins $pin layer $layer }
                if {[regexp {^\s*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
                    dict set pins $pin place [list $x $y]
                }
            }
            NETS {
                if {$header eq "" && ![regexp {^\s*-\s} $line]} continue
                append header " " $line
                if {![regexp {[+;]} $line]} continue
                if {[regexp {\+\s+USE\s+CLOCK} $header]} {
                    set net [lindex $header 1]
                    foreach {all inst pin_name} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $header] {
                        if {$inst ne "PIN"} { dict lappend clock_pins $inst [list $pin_name $net] }
                    }
                }
                set header ""
            }
        }
    }
    close $file
    if {![dict size $components]} { error "$path: no components" }
    if {![dict size $clock_pins]} { error "$path: no clock nets" }
    return [list $components $pins $clock_pins]
}

proc read_clocks {path} {
    set clocks [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} { error "$path: unread line: $line" }
        lassign $line name leaf arrival
        dict set clocks $name [list $leaf $arrival]
    }
    close $file
    return $clocks
}

lassign [read_def $base_def] base_components base_pins base_clock_pins
lassign [read_def $eco_def] eco_components eco_pins eco_clock_pins
set base_registers [read_clocks $base_clocks]
set eco_registers [read_clocks $eco_clocks]

# Any cell on a clock net that is not a register, clock gate or macro belongs to the clock tree.
proc kind_of {master inst} {
    set kind [expr {[dict exists $::kinds $master] ? [dict get $::kinds $master] : "logic"}]
    if {$kind in {buffer logic} && ([dict exists $::base_clock_pins $inst] || [dict exists $::eco_clock_pins $inst])} {
        return clock_buffer
    }
    return $kind
}

proc microns {dbu} { format %.2f [expr {$dbu / 1000.0}] }

proc place_text {entry} {
    if {$entry eq ""} { return "-" }
    lassign $entry master x y orient
    return "[microns $x],[microns $y],$orient"
}

# Clock net at a register's or gate's clock pin, or the clock nets that a clock buffer sits on.
proc leaf_of {clock_pins inst} {
    if {![dict exists $clock_pins $inst]} { return "-" }
    return [join [lsort -unique [lmap entry [dict get $clock_pins $inst] { lindex $entry 1 }]] ","]
}

# CHANGES
# Fill and tap cells are counted apart, because they carry no function and fill is taken out and put back around
# every cell that the ECO places.
set changes {}
set fill_out 0
set fill_in 0
set names [lsort -unique [concat [dict keys $base_components] [dict keys $eco_components]]]
foreach name $names {
    set before [expr {[dict exists $base_components $name] ? [dict get $base_components $name] : ""}]
    set after [expr {[dict exists $eco_components $name] ? [dict get $eco_components $name] : ""}]
    set master [lindex [expr {$after ne "" ? $after : $before}] 0]
    if {$before eq ""} {
        set change added
    } elseif {$after eq ""} {
        set change removed
    } elseif {[lindex $before 0] ne [lindex $after 0]} {
        set change resized
    } elseif {[lrange $before 1 end] ne [lrange $after 1 end]} {
        set change moved
    } elseif {[leaf_of $base_clock_pins $name] ne [leaf_of $eco_clock_pins $name]} {
        set change reclocked
    } else {
        continue
    }
    set kind [kind_of $master $name]
    if {$kind in {fill tap} && $change in {added removed}} {
        incr [expr {$change eq "added" ? "fill_in" : "fill_out"}]
        continue
    }
    lappend changes [list $change $kind $name $before $after]
}

set base_count 0
dict for {name entry} $base_components {
    if {[kind_of [lindex $entry 0] $name] ni {fill tap}} { incr base_count }
}
set limit [expr {int(floor($base_count * 0.03))}]

# OUTPUT
set out [open $output w]
puts $out "# Generated by eco/changed_instances.tcl from $base_def and $eco_def. Do not edit."
puts $out "base_instances $base_count"
puts $out "limit_instances $limit"
puts $out ""
puts $out "# INSTANCES"
puts $out "# change kind name master_before master_after place_before place_after (um, orientation)"
set counted 0
foreach entry $changes {
    lassign $entry change kind name before after
    if {$kind in {fill tap}} continue
    incr counted
    puts $out [format "%-9s %-12s %s %s %s %s %s" $change $kind $name [expr {$before eq "" ? "-" : [lindex $before 0]}] \
        [expr {$after eq "" ? "-" : [lindex $after 0]}] [place_text $before] [place_text $after]]
}
puts $out "counted_instances $counted"
puts $out ""
puts $out "# FILL"
puts $out "# Fill and tap cells that moved or changed size, and the counts of those taken out and put in."
foreach entry $changes {
    lassign $entry change kind name before after
    if {$kind ni {fill tap}} continue
    puts $out [format "%-9s %-12s %s %s %s" $change $kind $name [place_text $before] [place_text $after]]
}
puts $out "fill_taken_out $fill_out"
puts $out "fill_put_in $fill_in"
puts $out ""
puts $out "# CLOCK TREE"
puts $out "# change kind name leaf_before leaf_after arrival_before arrival_after (ns, slow corner)"
set clock_count 0
foreach entry $changes {
    lassign $entry change kind name before after
    if {$kind ni {register clock_gate clock_buffer}} continue
    incr clock_count
    set arrival_before [expr {[dict exists $base_registers $name] ? [lindex [dict get $base_registers $name] 1] : "-"}]
    set arrival_after [expr {[dict exists $eco_registers $name] ? [lindex [dict get $eco_registers $name] 1] : "-"}]
    set port_register [expr {[dict exists $base_registers $name] ? "port_register" : "other"}]
    puts $out [format "%-9s %-12s %s %s %s %s %s %s" $change $kind $name [leaf_of $base_clock_pins $name] \
        [leaf_of $eco_clock_pins $name] $arrival_before $arrival_after $port_register]
}
puts $out "clock_tree_changes $clock_count"
puts $out ""
puts $out "# PINS"
puts $out "# name layer_before layer_after place_before place_after (um)"
set moved_pins 0
foreach name [lsort -dictionary [dict keys $base_pins]] {
    if {![dict exists $eco_pins $name]} {
        puts $out "$name removed"
        incr moved_pins
        continue
    }
    set before [dict get $base_pins $name]
    set after [dict get $eco_pins $name]
    if {$before eq $after} continue
    incr moved_pins
    set places [lmap entry [list $before $after] { join [lmap value [dict get $entry place] { microns $value }] , }]
    puts $out [format "%s %s %s %s %s" $name [dict get $before layer] [dict get $after layer] {*}$places]
}
puts $out "moved_pins $moved_pins"
close $out
puts "changed instances: $counted of $base_count counted (limit $limit), $clock_count in the clock tree, $moved_pins pins moved,\
    fill $fill_out out and $fill_in in; written to $output"
