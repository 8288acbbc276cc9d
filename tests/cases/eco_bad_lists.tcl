if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/cases/eco_bad_lists.tcl LIST FOLDER"
    exit 2
}
lassign $argv list folder
set file [open $list]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Writes a copy of the list with extra lines after the heading of a part and figures changed by a step.
proc write_copy {name part extra figures} {
    set out [open [file join $::folder $name.txt] w]
    foreach line $::lines {
        if {[regexp {^([a-z_]+) (\d+)$} $line -> key value] && [dict exists $figures $key]} {
            set line "$key [expr {[dict get $figures $key] eq "set" ? 10 : $value + [dict get $figures $key]}]"
        }
        puts $out $line
        if {$line eq "# $part"} {
            foreach entry $extra { puts $out $entry }
        }
    }
    close $out
}

set moved_buffer "moved     buffer       input9999 sg13g2_buf_4 sg13g2_buf_4 3396.96,22.68,FS 3660.00,253.26,N"
set moved_macro "moved     macro        u_sb_data.u_drn_data_hi.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist\
    RM_IHPSG13_2P_256x32_c2_bm_bist 2684.28,11.34,FS 2689.08,11.34,FS"

# Base count cut to ten, so that a single change is over 3 %.
write_copy too_many INSTANCES [list $moved_buffer] {base_instances set limit_instances set counted_instances 1}
write_copy macro_moved INSTANCES [list $moved_macro] {counted_instances 1}
write_copy clock_buffer "CLOCK TREE" \
    [list "resized   clock_buffer clkbuf_leaf_12_clk_core clknet_2_1_clk_core clknet_2_1_clk_core - - other"] \
    {clock_tree_changes 1}
write_copy other_register "CLOCK TREE" \
    [list "moved     register     u_tracker.rvalid\\\[3\\\]\$_DFFE_PP0P_ clknet_leaf_40_clk_core clknet_leaf_41_clk_core 2.051 2.060 other"] \
    {clock_tree_changes 1}
write_copy port_register_no_arrival "CLOCK TREE" \
    [list "moved     register     u_axi_port.b_port\\\[2\\\]\$_DFFE_PP_ clknet_leaf_539_clk_core clknet_leaf_540_clk_core - - port_register"] \
    {clock_tree_changes 1}
write_copy unread INSTANCES [list "moved input8261 from the south edge"] {}
