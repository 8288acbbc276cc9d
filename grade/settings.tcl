
# SPEED GRADE
# The 150 MHz grade reads its own constraints; every other setting is the base's unless set below.
set sdc_func constraints/lsu_150_func.sdc
set sdc_shift constraints/lsu_150_shift.sdc
set repair_hook tools/repair_150.tcl

# CLOCK TREE
# Registers whose clock comes later than the balanced tree gives, by the delay in ns at the slow corner. The read
# entries' next pointers have no clock gate, so the tree reached them 0.27 ns ahead of the R port registers that their
# allocation starts from, and their own paths have over 3 ns to spare.
set late_clock_registers {
    u_region_table.match*                    0.25
    u_tracker.same_head*                     0.30
    u_sb_tags.g_entry*.g_used.same_head_r*   0.30
    u_tracker.g_read*.next_r*                0.30
}
set late_clock_buffer sg13g2_buf_2
set late_clock_step 0.10                ;# delay of one buffer in the chain
set late_clock_stages 6
set late_clock_mean_margin 0.25         ;# sign-off allows 0.3 ns
set clock_gate_cell sg13g2_slgcp_1

# Registers that start the freed-ID loop and the freed entry's allocation move up the tree to the registers' mean. The
# R port's ID and valid registers sat one level below the other port registers, 0.13 ns later.
set early_clock_registers {u_axi_port.r_port* u_axi_port.r_skid*}

# PINS
set base_pin_file doc/pins_base.csv

# POWER RECOVERY
# Spare setup slack beyond the routed margin goes to smaller cells on the extracted layout, before the final views.
set power_recovery_percent 100
