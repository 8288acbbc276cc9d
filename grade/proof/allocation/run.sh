#!/bin/sh
# grade/proof/allocation/run.sh BUILD: run from the project root
build=$1
[ -n "$build" ] || { echo "usage: grade/proof/allocation/run.sh BUILD"; exit 1; }
proof=grade/proof/allocation
work=$build/allocation

# PATCHED RTL
# The grade's release 1.2 RTL: the grade's patches, then the functional ECO.
patches="grade/rtl/01_head_flags.patch grade/rtl/02_shallow_compares.patch grade/rtl/03_id_choice.patch"
patches="$patches grade/rtl/04_freed_id.patch grade/rtl/05_input_select.patch fix/rtl/lsu_150.patch"
GRADE_PATCHES=$patches grade/sources.sh "$build" > /dev/null \
    || { echo "allocation proof: FAIL, the patched RTL was not built"; exit 1; }
rm -rf "$work" && mkdir -p "$work/real" "$work/broken" || exit 1

# INSTRUMENTED COPY
awk -v props=allocation_props.svh '
    { line[NR] = $0 }
    /^endmodule/ { last = NR }
    END {
        if (!last) exit 1
        for (n = 1; n <= NR; n++) {
            if (n == last) print "`include \"" props "\""
            print line[n]
        }
    }' "$build/rtl/lsu_tracker.v" > "$work/real/lsu_tracker.v" || { echo "allocation proof: FAIL, no tracker copy"; exit 1; }
cp $proof/allocation_top.sv $proof/allocation_props.svh $proof/allocation.sby "$work/real/" || exit 1

# BROKEN COPY
# The lowest-free register also serves while all 32 entries are valid. It names entry 0 then, so a read takes entry 0
# and the freeing entry at one edge.
select='assign ralloc_pick = rd_all_valid ? r_sel : rfirst;'
broken="assign ralloc_pick = rd_all_valid ? r_sel | (32'd1 << ralloc_entry) : rfirst;"
cp "$work/real"/* "$work/broken/" || exit 1
sed -i "s/$select/$broken/" "$work/broken/lsu_tracker.v"
grep -qF "$broken" "$work/broken/lsu_tracker.v" && ! grep -qF "$select" "$work/broken/lsu_tracker.v" \
    || { echo "allocation proof: FAIL, the broken select was not applied"; exit 1; }

# RUNS
# The task proof is the induction, and the task full is the bounded run of the full tracker case from reset. Each sby
# run stops itself at 300 s. The outer limit ends an sby that still waits on an unstarted solver after its time-out,
# which was seen with -j.
run() {
    copy=$1; task=$2
    (cd "$work/$copy" && timeout -k 10 330 sby -j 3 -f allocation.sby "$task") > "$work/$copy/$task.log" 2>&1
    status=$(sed -n 's/^.*DONE (\([A-Z]*\), rc=.*$/\1/p' "$work/$copy/$task.log" | tail -n 1)
    echo "${status:-ERROR}"
}

failed=0
status=$(run real proof)
echo "real proof: $status"
[ "$status" = PASS ] || failed=1

status=$(run real full)
echo "real full case: $status"
[ "$status" = PASS ] || failed=1

# The broken copy must fail the induction step on the one-entry assertion, and fail it from reset in the full case.
status=$(run broken proof)
if grep -q "returned FAIL for induction" "$work/broken/proof.log" && grep -q "failed assertion .*\.one_entry " "$work/broken/proof.log"; then
    echo "broken proof: induction FAIL (sby status $status)"
else
    echo "broken proof: $status, with no induction failure on one_entry"
    failed=1
fi
grep -h "summary:   failed assertion" "$work/broken/proof.log" | sed 's/^.*summary: */    /'

status=$(run broken full)
if [ "$status" = FAIL ] && grep -q "failed assertion .*\.one_entry .* step 33" "$work/broken/full.log"; then
    echo "broken full case: FAIL"
else
    echo "broken full case: $status, with no failure of one_entry at step 33"
    failed=1
fi
grep -h "summary:   failed assertion" "$work/broken/full.log" | sed 's/^.*summary: */    /'

if [ $failed -ne 0 ]; then
    echo "allocation proof: FAIL, see the logs in $work"
    exit 1
fi
echo "allocation proof: PASS"
