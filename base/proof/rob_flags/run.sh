#!/bin/sh
# base/proof/rob_flags/run.sh BUILD: run from the project root
build=$1
[ -n "$build" ] || { echo "usage: base/proof/rob_flags/run.sh BUILD"; exit 1; }
patch=base/rtl/01_rob_flag_gates.patch
started=$(date +%s)

for tool in yosys timeout patch; do
    command -v $tool > /dev/null || { echo "rob flags proof: FAIL, $tool not found"; exit 1; }
done
for file in fix/rtl/lsu.patch $patch; do
    [ -f "$file" ] || { echo "rob flags proof: FAIL, $file not found"; exit 1; }
done

# ROB BEFORE AND AFTER
# The ROB of the base's 1.2 RTL, before and after the patch that gives each group of eight slot flags one enable.
rm -rf "$build" && mkdir -p "$build/before" "$build/after" "$build/broken" || exit 1
fix/sources.sh "$build/base" fix/rtl/lsu.patch > /dev/null || { echo "rob flags proof: FAIL, no 1.2 RTL"; exit 1; }
cp "$build/base/rtl/lsu_rob.v" "$build/before/" && cp "$build/base/rtl/lsu_rob.v" "$build/after/" || exit 1
patch --quiet --batch --no-backup-if-mismatch -d "$build/after" -p1 < "$patch" \
    || { echo "rob flags proof: FAIL, $patch does not apply"; exit 1; }

# BROKEN COPY
# The fault and last flags load on a retire in place of a write or an allocation.
cp "$build/after/lsu_rob.v" "$build/broken/" || exit 1
sed -i 's/^        if (|update) begin$/        if (|retire) begin/' "$build/broken/lsu_rob.v"
grep -q "^        if (|retire) begin$" "$build/broken/lsu_rob.v" \
    || { echo "rob flags proof: FAIL, the copy that loads the flags on a retire was not made"; exit 1; }

# Every run takes its time limit from one budget, so that the whole proof ends within 14 minutes.
deadline=$((started + 840))
budget() {
    left=$((deadline - $(date +%s)))
    [ $left -gt 0 ] && echo $left || echo 1
}

# EQUIVALENCE
# Both copies have the same registers under the same names, so an induction over matched registers decides it. The
# SEC-DED coders are read in, and each SRAM is turned into ports of the ROB, so that both copies read the same macro
# outputs and their macro inputs are compared too. A copy is equal only when every equivalence cell is proven, and
# unequal only when equiv_status names unproven ones, so that a crash or a time-out decides neither.
macros="$build/base/rtl/lsu_sram_2p_256x32.v $build/base/rtl/lsu_sram_2p_256x16.v"
codes="$build/base/rtl/lsu_secded_enc88.v $build/base/rtl/lsu_secded_dec88.v"

prove() {
    gate=$1
    cat > "$build/$gate.ys" <<SCRIPT
read_verilog -lib $macros
read_verilog -sv $codes $build/before/lsu_rob.v
hierarchy -top lsu_rob
proc; flatten
cd lsu_rob; expose -evert t:lsu_sram_*; cd ..
rename lsu_rob gold
design -stash gold
read_verilog -lib $macros
read_verilog -sv $codes $build/$gate/lsu_rob.v
hierarchy -top lsu_rob
proc; flatten
cd lsu_rob; expose -evert t:lsu_sram_*; cd ..
rename lsu_rob gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
opt_clean; memory_map; opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
    timeout $(budget) yosys -q -l "$build/$gate.log" "$build/$gate.ys" > /dev/null 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "Equivalence successfully proven" "$build/$gate.log"; then
        echo equal
    elif [ $code -ne 124 ] && grep -q "^ERROR: Found [0-9]* unproven \$equiv cells" "$build/$gate.log"; then
        echo unequal
    else
        echo undecided
    fi
}

status=0
result=$(prove after)
if [ "$result" = equal ]; then
    echo "rob flags proof: $(grep -o "Of those cells [0-9]* are proven and [0-9]* are unproven" "$build/after.log")"
    echo "rob flags proof: the patched ROB equals the ROB before it"
else
    echo "rob flags proof: FAIL, the patched ROB is $result, see $build/after.log"; status=1
fi
result=$(prove broken)
if [ "$result" = unequal ]; then
    echo "rob flags proof: $(grep -o "Found [0-9]* unproven .equiv cells in 'equiv_status -assert'" "$build/broken.log")"
    echo "rob flags proof: the broken copy is rejected"
else
    echo "rob flags proof: FAIL, the broken copy is $result, see $build/broken.log"; status=1
fi
echo "rob flags proof: $(( $(date +%s) - started )) s"
if [ $status -eq 0 ]; then
    echo "rob flags proof: PASS"
else
    echo "rob flags proof: FAIL"
fi
exit $status
