source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/2_pins.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan_swap: port scan_en has no net" }

# FLOPS
# Each flop is rebuilt as its scan twin under the same name and on the same nets; scan data stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap_masters $name]} continue
    set scan_master [$db findMaster [dict get $scan_swap_masters $name]]
    if {$scan_master eq "NULL"} { error "scan_swap: no master [dict get $scan_swap_masters $name]" }
    set inst_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $scan_en
    incr swapped
}

# CLOCK GATES
# Synthesis ties the test enables low; scan shift opens every gate.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net ne "NULL"} {
        lappend ties $net
        $enable disconnect
    }
    $enable connect $scan_en
    incr gates
}

# Tie cells left without a load go.
set removed 0
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan_swap: $swapped flops swapped, $gates clock gates on scan_en, $removed tie cells removed"

save_stage 3_scan_swap
