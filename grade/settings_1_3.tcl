
# RELEASE 1.3
# The read entries' next pointers have no clock gate, so the balanced tree clocks them about 0.27 ns ahead of the R
# port registers where their allocation starts. Their own paths have over 3 ns to spare.
lappend late_clock_registers u_tracker.g_read*.next_r* 0.30

# The R port's ID and valid registers start the freed-ID loop and the allocation of the freed entry. Their clock gate
# sat one level below the other port registers', 0.13 ns later.
set early_clock_registers {u_axi_port.r_port* u_axi_port.r_skid*}
