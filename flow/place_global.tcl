source flow/settings.tcl
source flow/checks.tcl
source flow/trees.tcl
set_thread_count $threads
read_db $build_dir/4_pdn.odb
set block [ord::get_db_block]
load_timing
set_dont_use $dont_use

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

# TIES AND PORTS
# Tied pins get a tie cell each for placement, which puts it beside its load; the ties of register pins are shared
# out after it. SRAM pins keep a tie each, since a few of them already load a tie cell to its capacitance limit.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# Test controls are held by case analysis, which port buffering passes over.
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_buffered
}
# Port buffers stay as placed, since later repairs would otherwise take some out where a register sits at its pin.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} { [$iterm getInst] setDoNotTouch 1 }
    }
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SHARED TIES
# Loads of one tie kind are grouped by tile, in runs of at most the tie fanout along x; each group keeps the first
# tie cell, moved to the middle of its loads, and the other ties go.
proc share_ties {master_name pin} {
    set tile [ord::microns_to_dbu $::tie_tile]
    set loads [dict create]
    set ties {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set net [[$inst findITerm $pin] getNet]
        if {[llength [$net getBTerms]]} continue
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            dict lappend loads "[expr {$y / $tile}] [expr {$x / $tile}]" [list $x $y $iterm $inst]
        }
    }
    set kept 0
    dict for {key entries} $loads {
        set entries [lsort -integer -index 0 $entries]
        for {set first 0} {$first < [llength $entries]} {incr first $::tie_fanout} {
            set group [lrange $entries $first [expr {$first + $::tie_fanout - 1}]]
            set tie [lindex $group 0 3]
            set net [[$tie findITerm $pin] getNet]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry x y iterm
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr sum_x $x
                incr sum_y $y
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            incr kept
        }
    }
    foreach tie $ties {
        set net [[$tie findITerm $pin] getNet]
        if {[llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    puts "ties: $master_name [llength $ties] placed, $kept kept"
}
share_ties sg13g2_tielo L_LO
share_ties sg13g2_tiehi L_HI

# RESET AND SCAN ENABLE TREES
# The core reset leaves its synchronizer through the scan bypass; scan enable fans out behind its port buffer.
set reset_sync [$block findInst {u_core_reset.u_sync.second$_DFF_PN0_}]
set reset_mux [lindex [lmap iterm [[[$reset_sync findITerm Q] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set reset_net [[$reset_mux findITerm X] getNet]
build_buffer_tree $reset_net $tree_leaf_buffer $tree_buffer $tree_fanout reset_tree

# The synchronizer and its bypass move to the middle of the tree's top buffers, which halves the longest reset wire;
# only the asynchronous assertion from the port crosses the band.
set sum_x 0
set sum_y 0
set tops [lmap iterm [$reset_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $tops {
    lassign [centre_of_iterm $iterm] x y
    incr sum_x $x
    incr sum_y $y
}
foreach inst [list [$block findInst {u_core_reset.u_sync.first$_DFF_PN0_}] $reset_sync $reset_mux] {
    $inst setLocation [expr {$sum_x / [llength $tops]}] [expr {$sum_y / [llength $tops]}]
}
set scan_en_port [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
build_buffer_tree [[$scan_en_port findITerm X] getNet] $tree_leaf_buffer $tree_buffer $tree_fanout scan_en_tree
global_connect
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire_length
puts "tree: [keep_tree $reset_net] reset buffers and [keep_tree [[$scan_en_port findITerm X] getNet]] scan enable buffers kept"

# CHECKS
check_macros
check_supplies 0
report_design_area
report_worst_slack -max
report_tns

save_stage 5_place_global
