# The synthesized netlist with the tie-off of the layout ECO: tclsh status/synth.tcl START_NETLIST NETLIST
source status/tie_off.tcl
lassign $argv source target
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh status/synth.tcl START_NETLIST NETLIST"
    exit 2
}
set file [open $source]
set lines [split [read -nonewline $file] \n]
close $file

# RESET PINS
# Each register instance ends at the first ');' after its name; its reset pin moves to the tie net.
foreach register $tied_registers {
    set pattern [format {^\s*\S+\s+\\%s\$\S*\s+\($} [string map {. \\.} $register]]
    set starts [lsearch -all -regexp $lines $pattern]
    if {[llength $starts] != 1} {
        puts stderr "synth tie-off: [llength $starts] instances of $register in $source"
        exit 1
    }
    set moved 0
    for {set index [lindex $starts 0]} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regsub [format {\.%s\([^)]*\)} $reset_pin] $line ".$reset_pin\([tie_name $register]_net)" line]} {
            lset lines $index $line
            incr moved
        }
        if {[string first ");" $line] >= 0} break
    }
    if {$moved != 1} {
        puts stderr "synth tie-off: $register has no $reset_pin pin in $source"
        exit 1
    }
}

# TIE CELLS
# The tie nets are declared ahead of the first wire, and the tie cells close the module.
set end [lsearch -exact $lines endmodule]
set first_wire [lsearch -regexp $lines {^\s*wire\s}]
if {$end < 0 || $first_wire < 0 || $first_wire > $end || [lsearch -start [expr {$end + 1}] -exact $lines endmodule] >= 0} {
    puts stderr "synth tie-off: $source is not one flat module with wires"
    exit 1
}
set cells {}
set nets {}
foreach register $tied_registers {
    set name [tie_name $register]
    lappend nets "  wire ${name}_net;"
    lappend cells "  $tie_master $name (" "    .$tie_pin\(${name}_net)" "  );"
}
set lines [linsert $lines $end {*}$cells]
set lines [linsert $lines $first_wire {*}$nets]
set file [open $target w]
puts $file [join $lines \n]
close $file
puts "synth tie-off: [llength $tied_registers] reset pins tied high in $target"
