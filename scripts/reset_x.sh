#!/bin/sh
# Four-state reset check: reset_x.sh rtl FILE_LIST [FOLDER] or reset_x.sh netlist NETLIST [FOLDER]
kind=$1
source=$2
folder=${3:-build/checks/reset_x_$kind}
simulate=${SIMULATE:-tools/simulate.sh}
fail() {
    echo "reset x: FAIL, $*"
    exit 1
}

case $kind in
    rtl|netlist) ;;
    *) fail "usage: reset_x.sh rtl|netlist SOURCE [FOLDER]" ;;
esac
[ -f "$source" ] || fail "no $kind source $source"
if [ $kind = rtl ]; then
    for file in $(cat "$source"); do
        [ -f "$file" ] || fail "no $file, listed in $source"
    done
fi
mkdir -p "$folder" || fail "no folder $folder"
rm -f "$folder/simulation.log"

# SIMULATION
start=$(date +%s)
$simulate $kind reset_x_tb "$folder/simulation.log" scripts "$source" scripts/reset_x_tb.sv
status=$?
echo "simulation: $(($(date +%s) - start)) s, log $folder/simulation.log"

# VERDICT
# The testbench's own line counts only when the simulator also ended cleanly.
grep -E "^[0-9.]+ ns: |^req_ready |: wrong at " "$folder/simulation.log" 2>/dev/null | head -20
verdict=$(grep "^reset x: " "$folder/simulation.log" 2>/dev/null | tail -1)
if [ $status -eq 0 ] && [ "${verdict#reset x: PASS}" != "$verdict" ]; then
    echo "$verdict, $kind $source"
    exit 0
fi
[ -n "$verdict" ] || { tail -5 "$folder/simulation.log" 2>/dev/null; fail "simulator exit $status without a verdict, $kind $source"; }
fail "${verdict#reset x: FAIL, }, simulator exit $status, $kind $source"
