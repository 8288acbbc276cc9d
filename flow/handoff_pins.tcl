source flow/settings.tcl
read_db $build_dir/final.odb
set handoff $build_dir/handoff
file mkdir $handoff

# PIN PLACEMENT
# One line a signal pin, at the centre of its shape, in um from the die origin. The supplies are the TopMetal1
# straps of the abstract and are not listed.
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { error "pin $name has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        north [expr {[$die yMax] - $y}] \
        south [expr {$y - [$die yMin]}] \
        east [expr {[$die xMax] - $x}] \
        west [expr {$x - [$die xMin]}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    lappend rows [format "%s,%s,%s,%s,%.3f,%.3f" $name [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $edge [expr {$x / $unit}] [expr {$y / $unit}]]
}
if {![llength $rows]} { error "no signal pins in $build_dir/final.odb" }

set file [open $handoff/lsu_pins.csv w]
puts $file "# lsu pin placement, written by flow/handoff_pins.tcl from the routed database"
puts $file "pin,direction,layer,edge,x_um,y_um"
puts $file [join [lsort -dictionary $rows] "\n"]
close $file
puts "pins: [llength $rows] signal pins in $handoff/lsu_pins.csv"
