#!/bin/sh
# grade/recovery/proof_shadow_write/run.sh BUILD: run from the project root
build=$1
[ -n "$build" ] || { echo "usage: grade/recovery/proof_shadow_write/run.sh BUILD"; exit 1; }
proof=grade/recovery/proof_shadow_write
before_patches="grade/rtl/01_head_flags.patch grade/rtl/02_shallow_compares.patch grade/rtl/03_id_choice.patch
    grade/rtl/04_freed_id.patch grade/rtl/05_input_select.patch fix/rtl/lsu_150.patch
    grade/recovery/06_compare_once_late_below.patch grade/recovery/07_rob_flag_gates.patch"
patch=grade/recovery/08_shadow_write_register.patch
started=$(date +%s)

for tool in yosys sby yosys-smtbmc yices-smt2; do
    command -v $tool > /dev/null || { echo "shadow write proof: FAIL, $tool not found"; exit 1; }
done
for file in $patch $before_patches $proof/lsu_cfg_group.v $proof/state.ys $proof/state_after.ys $proof/top.sv \
        $proof/handshake_top.sv $proof/shadow_write.sby; do
    [ -f "$file" ] || { echo "shadow write proof: FAIL, $file not found"; exit 1; }
done

# RTL BEFORE AND AFTER
rm -rf "$build" && mkdir -p "$build/work" || exit 1
GRADE_PATCHES="$before_patches" grade/sources.sh "$build/before" > /dev/null \
    || { echo "shadow write proof: FAIL, no RTL before the patch"; exit 1; }
GRADE_PATCHES="$before_patches $patch" grade/sources.sh "$build/after" > /dev/null \
    || { echo "shadow write proof: FAIL, $patch does not apply"; exit 1; }

# BROKEN COPIES
# The handshake may start a request in the cycle after the last one started.
mkdir -p "$build/broken_handshake/rtl" || exit 1
cp "$build/after/rtl"/*.v "$build/broken_handshake/rtl/" || exit 1
sed -i 's/^\(wire core_take = core_req & ~fabric_reset_seen & \)~core_start & /\1/' \
    "$build/broken_handshake/rtl/lsu_cfg_cdc.v"
grep -q "^wire core_take = core_req & ~fabric_reset_seen & ~cfg_ack & ~core_ack;$" \
    "$build/broken_handshake/rtl/lsu_cfg_cdc.v" \
    || { echo "shadow write proof: FAIL, the handshake without the start term was not made"; exit 1; }

# The active table and the match bits' next table take the shadow table without the write that lands at the edge.
mkdir -p "$build/broken_merge/rtl" "$build/broken_index/rtl" || exit 1
cp "$build/after/rtl"/*.v "$build/broken_merge/rtl/" || exit 1
sed -i -e 's/^\(        active_[a-z]* <= \)copy_\([a-z]*\);$/\1shadow_\2;/' \
    -e 's/^\(wire \[[0-9]*:0\] next_[a-z]* = apply ? \)copy_/\1shadow_/' "$build/broken_merge/rtl/lsu_region_table.v"
[ "$(grep -c -e '^        active_[a-z]* <= shadow_[a-z]*;$' \
    -e '^wire \[[0-9]*:0\] next_[a-z]* = apply ? shadow_' "$build/broken_merge/rtl/lsu_region_table.v")" -eq 6 ] \
    || { echo "shadow write proof: FAIL, the copy without the merged write was not made"; exit 1; }

# The held index takes the word address one bit too high.
cp "$build/after/rtl"/*.v "$build/broken_index/rtl/" || exit 1
sed -i 's/^        shadow_index <= word\[5:2\];$/        shadow_index <= word[6:3];/' \
    "$build/broken_index/rtl/lsu_cfg_regs.v"
grep -q "^        shadow_index <= word\[6:3\];$" "$build/broken_index/rtl/lsu_cfg_regs.v" \
    || { echo "shadow write proof: FAIL, the copy with the wrong index was not made"; exit 1; }

# FLAT COPIES
# The registers and the region table are flattened, and their registers are brought out under the names that the
# invariant compares. In every after copy the next table, the active cfg bytes and the match bits are cut from their
# loads, which take the before copy's from the top. Every after copy is named group_after.
flatten_copy() {
    rtl=$1; name=$2; module=$3; state=$4
    sources="$rtl/lsu_cfg_regs.v $rtl/lsu_region_table.v $proof/lsu_cfg_group.v"
    mkdir -p "$build/work/$name"
    yosys -q -l "$build/work/$name/flatten.log" -p "read_verilog -sv $sources; hierarchy -check -top lsu_cfg_group;
        proc; flatten; opt_clean; $state rename lsu_cfg_group $module;
        write_rtlil $build/work/$name/$module.il" \
        > /dev/null 2>&1 || { echo "shadow write proof: FAIL, cannot flatten $rtl"; exit 1; }
}
flatten_copy "$build/before/rtl" before group_before "script $proof/state.ys; expose w:state_*;"
cut="w:state_next_* w:state_active_cfg* w:state_match* %u %u"
for copy in after broken_merge broken_index; do
    flatten_copy "$build/$copy/rtl" $copy group_after "script $proof/state.ys; script $proof/state_after.ys;
        expose -cut -sep _ $cut; expose w:state_* $cut %d;"
done
cp "$build/work/before/group_before.il" "$build/work/before.il" || exit 1
cp "$build/work/after/group_after.il" "$build/work/after.il" || exit 1
for copy in after broken_handshake; do
    mkdir -p "$build/work/$copy" || exit 1
    cp "$build/$copy/rtl/lsu_sync.v" "$build/$copy/rtl/lsu_cfg_cdc.v" "$build/work/$copy/" || exit 1
done
for copy in broken_merge broken_index; do
    cp "$build/work/$copy/group_after.il" "$build/work/$copy/after.il" || exit 1
done
cp $proof/top.sv $proof/handshake_top.sv $proof/shadow_write.sby "$build/work/" || exit 1

# RUNS
# The handshake runs with its two clocks free and either reset free at every step. The miter has the core clock
# alone, and its reset acts for whole cycles. A reset pulse between two edges is the same as a reset cycle without
# a request, because only a request loads the registers that have no reset. The tasks run one after another, each
# on two processes at most, and a task that ends otherwise than in a pass or a counterexample is undecided.
for task in handshake broken_handshake equal broken_merge broken_index; do
    (cd "$build/work" && timeout 900 sby -f shadow_write.sby $task) > "$build/work/$task.log" 2>&1
done

result() {
    log=$build/work/shadow_write_$1/logfile.txt
    if grep -q "DONE (PASS, rc=0)" "$log" 2> /dev/null; then
        echo pass
    elif grep -q "DONE (FAIL, rc=2)" "$log" 2> /dev/null; then
        echo fail
    else
        echo undecided
    fi
}

# One line per task. A proof reads "proven" when the solver passes it and "NOT proven" otherwise; a broken copy reads
# "rejected" when the solver finds a counterexample and "NOT rejected" otherwise, so that no line of a passing run
# reads as a failure. A counterexample's failed assertions follow, each with its step and source line.
report() {
    kind=$1; task=$2; what=$3
    log=$build/work/shadow_write_$task/logfile.txt
    seconds=$(grep -o "Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)" "$log" 2> /dev/null \
        | sed 's/.*(\([0-9]*\))/\1/')
    case "$kind,$(result $task)" in
        proof,pass) verdict="proven" ;;
        proof,fail) verdict="NOT proven, counterexample" ;;
        broken,fail) verdict="rejected, counterexample" ;;
        broken,pass) verdict="NOT rejected, the solver passed it" ;;
        *) verdict="NOT decided" ;;
    esac
    echo "shadow write proof: $what: $verdict, ${seconds:-?} s"
    grep "summary: *failed assertion .* step [0-9]*$" "$log" 2> /dev/null \
        | sed 's/^.* at \([^:]*\):\([0-9]*\)\.[^ ]* step \([0-9]*\)$/\1 \2 \3/' \
        | while read -r file line step; do
            echo "shadow write proof:     step $step, $file:$line: $(sed -n "${line}p" "$build/work/$file" | sed 's/^ *//')"
        done
}
report proof handshake "request never in two consecutive core cycles, by induction"
report broken broken_handshake "copy of the handshake without the start term in the take"
report proof equal "equal outputs and state in every cycle, by induction"
report broken broken_merge "copy without the merged write"
report broken broken_index "copy with the index from the wrong address bits"

status=0
[ "$(result handshake)" = pass ] || status=1
[ "$(result equal)" = pass ] || status=1
for task in broken_handshake broken_merge broken_index; do
    [ "$(result $task)" = fail ] || { echo "shadow write proof: $task was not rejected"; status=1; }
done
echo "shadow write proof: $(( $(date +%s) - started )) s"
if [ $status -eq 0 ]; then
    echo "shadow write proof: PASS, both invariants proven and the three broken copies rejected"
else
    echo "shadow write proof: FAIL"
fi
exit $status
