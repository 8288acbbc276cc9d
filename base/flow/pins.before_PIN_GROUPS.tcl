# PIN FILE PLACES
# The pins were handed to the top level with the base's pin file. Each port is placed at its place there, which fixes
# it, so the groups below leave it there.
set pin_file [open $base_pin_file]
set base_pins 0
foreach line [split [read $pin_file] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name direction layer edge x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr base_pins
}
close $pin_file
if {$base_pins != [llength [get_ports *]]} { error "pins: $base_pins pin file places for [llength [get_ports *]] ports" }
puts "pins: $base_pins ports at the places of $base_pin_file"
