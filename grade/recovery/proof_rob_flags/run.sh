#!/bin/sh
# grade/recovery/proof_rob_flags/run.sh BUILD: run from the project root
build=$1
[ -n "$build" ] || { echo "usage: grade/recovery/proof_rob_flags/run.sh BUILD"; exit 1; }
patch=grade/recovery/07_rob_flag_gates.patch
rm -rf "$build" && mkdir -p "$build/before" "$build/after" "$build/broken" || exit 1

# ROB BEFORE AND AFTER
# The ROB of the grade's RTL, before and after the patch that gives each group of eight slot flags one enable.
GRADE_PATCHES="$(ls grade/rtl/*.patch | sort) fix/rtl/lsu_150.patch" grade/sources.sh "$build/rtl" > /dev/null \
    || { echo "rob flags proof: FAIL, no grade RTL"; exit 1; }
cp "$build/rtl/rtl/lsu_rob.v" "$build/before/" && cp "$build/rtl/rtl/lsu_rob.v" "$build/after/" || exit 1
patch --quiet --batch --no-backup-if-mismatch -d "$build/after" -p1 < "$patch" \
    || { echo "rob flags proof: FAIL, $patch does not apply"; exit 1; }

# BROKEN COPY
# The fault and last flags load on a retire in place of a write or an allocation.
cp "$build/after/lsu_rob.v" "$build/broken/" || exit 1
sed -i 's/        if (|update) begin/        if (|retire) begin/' "$build/broken/lsu_rob.v"
grep -q "        if (|retire) begin" "$build/broken/lsu_rob.v" || { echo "rob flags proof: FAIL, broken copy not made"; exit 1; }

# EQUIVALENCE
# Both copies have the same registers under the same names, so an induction over matched registers decides it.
prove() {
    gate=$1
    cat > "$build/$gate.ys" <<SCRIPT
read_verilog -sv $build/before/lsu_rob.v
rename lsu_rob gold
design -stash gold
read_verilog -sv $build/$gate/lsu_rob.v
rename lsu_rob gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc; opt_clean; memory_map; opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
    timeout 600 yosys -q -l "$build/$gate.log" "$build/$gate.ys" > /dev/null 2>&1
}

status=0
if prove after; then
    echo "rob flags proof: the patched ROB equals the ROB before it"
else
    echo "rob flags proof: FAIL, see $build/after.log"; status=1
fi
if prove broken; then
    echo "rob flags proof: FAIL, the broken copy was found equal"; status=1
else
    grep -m1 "unproven" "$build/broken.log"
    echo "rob flags proof: the broken copy is rejected"
fi
[ $status -eq 0 ] && echo "rob flags proof: PASS"
exit $status
