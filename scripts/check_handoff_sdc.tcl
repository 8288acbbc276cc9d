source flow/settings.tcl
set_thread_count $threads
set corner $::env(SDC_CORNER)
set sdc $::env(SDC_FILE)
set handoff $::env(SDC_HANDOFF)

# CORNER
switch -- $corner {
    slow_1p08V_125C { set libs $slow_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    typ_1p20V_25C {
        set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach master $sram_masters { lappend libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    }
    default { error "no Liberty for the corner $corner" }
}

# HAND-OFF VIEWS
# The kit's libraries, the hand-off netlist and parasitics, and nothing of the flow.
foreach lib $libs { read_liberty $lib }
read_verilog $handoff/lsu.v
link_design lsu
read_spef $handoff/lsu_$corner.spef

# CONSTRAINTS
# Every message while the constraints are read is a finding: an object that matches nothing, a command that is not
# known, or a file sourced from outside the hand-off.
set source [open $sdc]
set text [read $source]
close $source
set outside [regexp -all -inline -line {^\s*source\s.*$} $text]
if {[llength $outside]} { error "check_handoff_sdc: $sdc sources other files: [join $outside {; }]" }
utl::teeStringBegin
set failed [catch { read_sdc $sdc } message]
set log [utl::teeStringEnd]
if {$failed} { error "check_handoff_sdc: $sdc stopped: $message" }
set findings [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror|not found|does nothing).*$} $log]
if {[llength $findings]} { error "check_handoff_sdc: $sdc: [join $findings {; }]" }

# REFERENCES AND SLACK
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $references] != 2} { error "check_handoff_sdc: $sdc names [llength $references] reference pins, not two" }
set_propagated_clock [all_clocks]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "handoff sdc: %s read clean at %s, worst setup %+.3f ns, hold %+.3f ns" $sdc $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
