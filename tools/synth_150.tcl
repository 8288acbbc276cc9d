# The 150 MHz grade's synthesis: the base script, with the read entries' next pointers kept off clock gates.
# Their enables come from the ID choice late in the cycle, and a gate's clock pin arrives about 0.5 ns before its
# registers', so a multiplexer at the register meets the clock where a gate does not.
rename synthesize synthesize_all
proc synthesize {args} {
    set_clock_gating -except {u_tracker.g_read*.next_r*}
    synthesize_all {*}$args
}
source tools/synth.tcl
