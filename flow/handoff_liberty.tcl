source flow/settings.tcl
set_thread_count $threads
set handoff $build_dir/handoff

# CORNER
# Each view is written in a session of its own with only its corner loaded. With several corners in one session the
# fast view takes the slow clock-to-output, which would hide hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set name [dict get {func lsu shift lsu_shift} $mode]
switch -- $corner {
    slow_1p08V_125C { set libs $slow_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    typ_1p20V_25C {
        set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach master $sram_masters { lappend libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    }
    default { error "no Liberty for the corner $corner" }
}

# TIMING
# The constraints of the mode without set_driving_cell, which would add the driver's delay to every arc.
read_db $build_dir/final.odb
foreach lib $libs { read_liberty $lib }
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $build_dir/handoff_$mode.sdc
set text [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
if {[llength $unmatched]} { error "constraints match nothing: [join $unmatched {; }]" }
set_propagated_clock [all_clocks]
read_spef $handoff/lsu_$corner.spef

# MODEL
write_timing_model -library_name ${name}_$corner -cell_name lsu $handoff/${name}_$corner.lib
