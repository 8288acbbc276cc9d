source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
read_def $::env(IMAGE_DEF)

set work_dir $::env(IMAGE_DIR)
file mkdir $work_dir
set block [ord::get_db_block]

# SHAPES
set shapes [open $work_dir/floorplan_shapes.csv w]
puts $shapes "kind,name,layer,x0,y0,x1,y1"
proc put_shape {channel kind name layer box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set corners {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend corners [format %.3f [expr {double($value) / $dbu}]]
    }
    puts $channel [join [list $kind $name $layer {*}$corners] ,]
}

put_shape $shapes die $top - [$block getDieArea]
put_shape $shapes core $top - [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        put_shape $shapes macro [$inst getName] [[$inst getMaster] getName] [$inst getBBox]
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            put_shape $shapes pin [$bterm getName] [[$box getTechLayer] getName] $box
        }
    }
}

# Vias, their landing pads and the Metal1 rails are left out: at the picture's scale they would only cover the
# placement.
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "Metal1"} continue
            if {max([$wire getDX], [$wire getDY]) < 10 * $dbu} continue
            put_shape $shapes strap [$net getName] $layer $wire
        }
    }
}
close $shapes

# PLACEMENT DENSITY
# Heat maps exist only inside the GUI, so the dump runs as a script of a hidden GUI session.
file delete -force $work_dir/floorplan_density.csv
gui::show "
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::dump_heatmap Placement $work_dir/floorplan_density.csv
" false
if {![file exists $work_dir/floorplan_density.csv]} {
    error "placement density heat map was not written"
}
