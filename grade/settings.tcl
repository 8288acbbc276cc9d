
# SPEED GRADE
# The 150 MHz grade reads its own constraints; every other setting is the base's unless set below.
set sdc_func constraints/lsu_150_func.sdc
set sdc_shift constraints/lsu_150_shift.sdc
set repair_hook tools/repair_150.tcl

# CLOCK TREE
# Registers whose clock comes later than the balanced tree gives, by the delay in ns at the slow corner.
set late_clock_registers {
    u_region_table.match*                    0.25
    u_tracker.same_head*                     0.30
    u_sb_tags.g_entry*.g_used.same_head_r*   0.30
}
set late_clock_buffer sg13g2_buf_2
set late_clock_step 0.10                ;# delay of one buffer in the chain
set late_clock_stages 6
set late_clock_mean_margin 0.25         ;# sign-off allows 0.3 ns
set clock_gate_cell sg13g2_slgcp_1

# PINS
set base_pin_file doc/pins_base.csv
