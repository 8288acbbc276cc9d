# The grade's synthesis of release 1.3: the grade's script at high effort, which also builds at medium and keeps the
# better by its estimate.
rename synthesize synthesize_medium
proc synthesize {args} {
    synthesize_medium -effort high {*}$args
}
source tools/synth_150.tcl
