source flow/settings.tcl

# BASE
# The ECO starts from the base revision's final database, whose DEF the base sign-off judged.
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/lsu"}]
set base_db $base_dir/final.odb

# MOVED PINS
# The R and B channels go to the east edge, where the bus bridge will sit. Each group keeps its pins together.
set moved_pin_groups {
    read     {axi_r*}
    response {axi_b*}
}
set moved_pin_layer [lindex $pin_horizontal_layers 0]
set moved_pin_spacing_tracks 6
set moved_pin_group_gap 10.0          ;# um between groups
# The committed pin file whose places the moved pins take; empty, they take the slots nearest their registers.
set eco_pin_file [expr {[info exists ::env(ECO_PIN_FILE)] ? $::env(ECO_PIN_FILE) : ""}]
set port_buffer_reach 40.0            ;# um from its old pin, within which a port buffer follows the pin

# LEGALIZATION AND FILL
set fill_clearance 10.0               ;# um of fill cleared on each side of a cell to be legalized

# SESSION PROCS
proc moved_ports {} {
    set names {}
    foreach {group patterns} $::moved_pin_groups {
        foreach pattern $patterns {
            foreach port [get_ports $pattern] { lappend names [get_name $port] }
        }
    }
    return [lsort -unique $names]
}

# Pins of a net without those of antenna diodes.
proc other_iterms {net} {
    lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $iterm} }
}

proc is_buffer {inst} {
    get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer
}

# Registers behind one port, through buffers: those that an input loads, or the one that drives an output.
proc registers_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set found {}
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [other_iterms $net] {
                if {$forward != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                    continue
                }
                if {![is_buffer $inst]} continue
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

proc port_registers {} {
    set names {}
    foreach port [moved_ports] {
        foreach inst [registers_of_port $port] { lappend names [$inst getName] }
    }
    return [lsort -unique $names]
}

# Worst setup and hold slack of the moved ports' paths and of their registers, one line each.
proc report_moved_paths {tag} {
    set inputs [get_ports -filter "direction == input" [moved_ports]]
    set outputs [get_ports -filter "direction == output" [moved_ports]]
    set registers [get_cells [port_registers]]
    set scratch [file join $::build_dir reports moved_paths.rpt]
    file mkdir [file dirname $scratch]
    foreach {what selection} [list inputs [list -from $inputs] outputs [list -to $outputs] registers [list -from $registers]] {
        set line [format "%-8s %-9s" $tag $what]
        foreach {scene delay} {func_slow max func_fast min} {
            report_checks {*}$selection -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                -format end > $scratch
            set file [open $scratch]
            set text [read $file]
            close $file
            set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
            if {![llength $slacks]} { error "report_moved_paths: no $delay paths for the $what" }
            append line [format "  %s %.3f ns over %d ends" [expr {$delay eq "max" ? "setup" : "hold"}] \
                [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
        }
        puts "moved $line"
    }
    file delete $scratch
}

# Clock leaf and late clock arrival at the slow corner of each port register, one line each.
proc write_register_clocks {file_name} {
    set block [ord::get_db_block]
    set out [open $file_name w]
    foreach name [port_registers] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} continue
            set arrival [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] arrival_max_rise]
            puts $out [format "%s %s %.3f" $name [[$iterm getNet] getName] $arrival]
        }
    }
    close $out
}

# Only the given cells move. Fill near them is taken out first, every other cell is LOCKED while the legalizer runs,
# and each cell gets its own status back afterwards. The gaps are filled again after detailed routing.
proc legalize_only {names} {
    set block [ord::get_db_block]
    set clearance [ord::microns_to_dbu $::fill_clearance]
    set row_height [ord::microns_to_dbu $::row_height]
    set movable [dict create]
    foreach name $names { dict set movable $name 1 }
    set windows {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend windows [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $row_height}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $row_height}]]
    }
    set removed 0
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            set box [$inst getBBox]
            set near 0
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set near 1; break }
            }
            if {$near} {
                odb::dbInst_destroy $inst
                incr removed
                continue
            }
        }
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $::detail_max_displacement
    foreach {inst status} $statuses { $inst setPlacementStatus $status }
    puts "legalized [llength $names] cells, $removed fill cells taken out beside them"
}

proc set_propagated_clocks {} {
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
