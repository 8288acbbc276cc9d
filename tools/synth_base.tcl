# The base's synthesis of release 1.4: the base script at high effort, which also builds at medium and keeps the
# better by its estimate, from the seed that base/sources.sh writes into the build folder.
set synth_seed 0
source [lindex $argv 0]/flow/synth_seed.tcl
rename synthesize synthesize_medium
proc synthesize {args} {
    synthesize_medium -effort high -seed $::synth_seed {*}$args
}
source tools/synth.tcl
