source flow/settings.tcl
set_thread_count $threads
set database $build_dir/final.odb
set spef $build_dir/final.spef

# CORNERS
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters { lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
set corners [list slow $slow_libs typical $typical_libs fast $fast_libs]
read_db $database
foreach lib [concat $slow_libs $typical_libs $fast_libs] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc -mode func $sdc_func

# The hand-off views are written without the driving cell, so a second mode reads the constraints without it and
# sees an ideal edge at the clock ports.
set copy [file tempfile ideal_sdc .sdc]
set original [open $sdc_func]
puts $copy [join [lsearch -all -inline -not -regexp [split [read $original] \n] {^set_driving_cell }] \n]
close $original
close $copy
read_sdc -mode ideal $ideal_sdc
file delete $ideal_sdc

foreach mode {func ideal} {
    foreach {corner libs} $corners { define_scene ${mode}_$corner -mode $mode -liberty $libs }
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# PARASITICS
foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [scene_corner $name]
    set file [expr {$corner eq "typical" ? $spef : "[file rootname $spef]_$corner.spef"}]
    if {![file exists $file] || [file mtime $file] < [file mtime $database]} {
        error "insertion_delay: $file is missing or older than $database"
    }
    read_spef -corner $name $file
}

# SINKS
set sinks [dict create]
foreach clock {clk_core clk_fabric} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[get_property [get_lib_cells -of_objects $cell] name] eq $clock_gate_master} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "insertion_delay: no register clock pins on $clock" }
    dict set sinks $clock $pins
}

# ARRIVALS
# Each arrival is taken midway between its early and late value, so that the 5 % derates of the constraints cancel
# and the figure is the one that the port budgets count from.
puts [format "%-10s %-8s %-12s %9s %9s %9s %9s" clock corner port registers mean min max]
foreach {mode drive} {func sg13g2_buf_4 ideal ideal} {
    dict for {clock pins} $sinks {
        foreach {corner libs} $corners {
            set sum 0.0
            set low inf
            set high -inf
            set unclocked 0
            foreach pin $pins {
                with_output_to_variable text [list report_arrival -scene ${mode}_$corner -digits 6 $pin]
                if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                    incr unclocked
                    continue
                }
                set arrival [expr {($early + $late) / 2}]
                set sum [expr {$sum + $arrival}]
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
            }
            if {$unclocked} {
                error "insertion_delay: $unclocked of [llength $pins] $clock pins without an arrival in ${mode}_$corner"
            }
            set mean [expr {$sum / [llength $pins]}]
            set count [llength $pins]
            puts [format "%-10s %-8s %-12s %9d %9.3f %9.3f %9.3f" $clock $corner $drive $count $mean $low $high]
        }
    }
}
