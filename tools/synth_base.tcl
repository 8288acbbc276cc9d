# The base's synthesis of release 1.4: the base script at high effort, which also builds at medium and keeps the
# better by its estimate.
rename synthesize synthesize_medium
proc synthesize {args} {
    synthesize_medium -effort high {*}$args
}
source tools/synth.tcl
