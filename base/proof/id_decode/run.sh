#!/bin/sh
# base/proof/id_decode/run.sh BUILD: run from the project root
build=$1
[ -n "$build" ] || { echo "usage: base/proof/id_decode/run.sh BUILD"; exit 1; }
before_patches="fix/rtl/lsu.patch base/rtl/01_rob_flag_gates.patch base/rtl/02_shadow_write_register.patch"
patch=base/rtl/03_id_decode_valid.patch
started=$(date +%s)

for tool in yosys timeout patch; do
    command -v $tool > /dev/null || { echo "id decode proof: FAIL, $tool not found"; exit 1; }
done
for file in $before_patches $patch; do
    [ -f "$file" ] || { echo "id decode proof: FAIL, $file not found"; exit 1; }
done

# The proof compares the tracker alone, so the patch must change nothing else.
others=$(sed -n 's|^+++ b/||p' "$patch" | sed 's/[[:space:]].*//' | grep -v '^lsu_tracker\.v$')
[ -z "$others" ] || { echo "id decode proof: FAIL, $patch also changes $others"; exit 1; }

# TRACKER BEFORE AND AFTER
rm -rf "$build" && mkdir -p "$build" || exit 1
BASE_PATCHES="$before_patches" base/sources.sh "$build/before" > /dev/null \
    || { echo "id decode proof: FAIL, no RTL before the patch"; exit 1; }
BASE_PATCHES="$before_patches $patch" base/sources.sh "$build/after" > /dev/null \
    || { echo "id decode proof: FAIL, $patch does not apply"; exit 1; }
tracker=rtl/lsu_tracker.v

# BROKEN COPIES
# The read decrement is enabled by every R beat taken, not only the last one of a burst.
copies=after
mkdir -p "$build/broken_read/rtl" || exit 1
sed "s/^  wire \[15:0\] rdec = {16{r_free}} & (16'd1 << r_id);$/  wire [15:0] rdec = {16{r_take}} \& (16'd1 << r_id);/" \
    "$build/after/$tracker" > "$build/broken_read/$tracker" || exit 1
grep -q "^  wire \[15:0\] rdec = {16{r_take}} & (16'd1 << r_id);$" "$build/broken_read/$tracker" \
    || { echo "id decode proof: FAIL, the copy with the read decrement on every beat was not made"; exit 1; }
copies="$copies broken_read"

# The write decrement, where the patch gives it the same form, is enabled by a B response on an ID without a write.
if grep -q "^  wire \[15:0\] wdec = {16{b_hit}} & (16'd1 << b_id);$" "$build/after/$tracker"; then
    mkdir -p "$build/broken_write/rtl" || exit 1
    sed "s/^  wire \[15:0\] wdec = {16{b_hit}} & (16'd1 << b_id);$/  wire [15:0] wdec = {16{b_valid}} \& (16'd1 << b_id);/" \
        "$build/after/$tracker" > "$build/broken_write/$tracker" || exit 1
    grep -q "^  wire \[15:0\] wdec = {16{b_valid}} & (16'd1 << b_id);$" "$build/broken_write/$tracker" \
        || { echo "id decode proof: FAIL, the copy with the write decrement on any response was not made"; exit 1; }
    copies="$copies broken_write"
fi

# Every run takes its time limit from one budget, so that the whole proof ends within 14 minutes.
deadline=$((started + 840))
budget() {
    left=$((deadline - $(date +%s)))
    [ $left -gt 0 ] && echo $left || echo 1
}

# REGISTERS AND OUTPUTS
# The equivalence below compares the signals that have the same name in both copies. Every register and output of
# one copy must therefore have its namesake in the other.
for copy in before $copies; do
    timeout $(budget) yosys -q -l "$build/$copy.names.log" -p "read_verilog -sv $build/$copy/$tracker; hierarchy -top lsu_tracker;
        proc; opt_clean; tee -q -o $build/$copy.names select -list t:\$*dff* %co:+[Q] t:\$*dff* %d o:* %u" \
        > /dev/null 2>&1 && [ -s "$build/$copy.names" ] \
        || { echo "id decode proof: FAIL, cannot list the registers of $copy"; exit 1; }
    sort -o "$build/$copy.names" "$build/$copy.names"
    cmp -s "$build/before.names" "$build/$copy.names" \
        || { echo "id decode proof: FAIL, $copy has registers or outputs that the tracker before the patch has not"; exit 1; }
done
echo "id decode proof: $(wc -l < "$build/before.names") registers and outputs in each copy"

# EQUIVALENCE
# Two-state, by induction over the matched registers. A copy is equal only when every equivalence cell is proven,
# and unequal only when equiv_status names unproven ones, so that a crash or a time-out decides neither.
prove() {
    gate=$1
    cat > "$build/$gate.ys" <<SCRIPT
read_verilog -sv $build/before/$tracker
rename lsu_tracker gold
design -stash gold
read_verilog -sv $build/$gate/$tracker
rename lsu_tracker gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc; opt_clean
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
    echo "id decode proof: $(grep -o "Of those cells [0-9]* are proven and [0-9]* are unproven" "$build/after.log")"
    echo "id decode proof: the patched tracker equals the tracker before it"
else
    echo "id decode proof: FAIL, the patched tracker is $result, see $build/after.log"; status=1
fi
for copy in $copies; do
    [ $copy = after ] && continue
    result=$(prove $copy)
    if [ "$result" = unequal ]; then
        echo "id decode proof: $(grep -o "Found [0-9]* unproven .equiv cells in 'equiv_status -assert'" "$build/$copy.log")"
        echo "id decode proof: $copy is rejected"
    else
        echo "id decode proof: FAIL, $copy is $result, see $build/$copy.log"; status=1
    fi
done
echo "id decode proof: $(( $(date +%s) - started )) s"
if [ $status -eq 0 ]; then
    echo "id decode proof: PASS"
else
    echo "id decode proof: FAIL"
fi
exit $status
