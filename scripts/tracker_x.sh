#!/bin/sh
# Four-state busy-count check of the tracker: tracker_x.sh FILE_LIST FOLDER [both|read|write|none]
# The mode names the response channels whose ID is unknown while they are idle.
source=$1
folder=$2
mode=${3:-both}
simulate=${SIMULATE:-tools/simulate.sh}
fail() {
    echo "tracker x: FAIL, $*"
    exit 1
}

[ -n "$source" ] && [ -n "$folder" ] || fail "usage: tracker_x.sh FILE_LIST FOLDER [both|read|write|none]"
case $mode in
    both) plusargs= ;;
    read) plusargs=+bid_clean ;;
    write) plusargs=+rid_clean ;;
    none) plusargs="+rid_clean +bid_clean" ;;
    *) fail "mode '$mode' is none of both, read, write and none" ;;
esac
[ -f "$source" ] || fail "no file list $source"
for file in $(cat "$source"); do
    [ -f "$file" ] || fail "no $file, listed in $source"
done
mkdir -p "$folder" || fail "no folder $folder"
rm -f "$folder/simulation.log"

# SIMULATION
start=$(date +%s)
$simulate rtl tracker_x_tb "$folder/simulation.log" scripts "$source" scripts/tracker_x_tb.sv $plusargs
status=$?
echo "simulation: $(($(date +%s) - start)) s, log $folder/simulation.log"

# VERDICT
# The testbench's own line counts only when the simulator also ended cleanly.
grep -E "^allocations: |^compared |^cycle [0-9]+: " "$folder/simulation.log" 2>/dev/null | head -20
verdict=$(grep "^tracker x: " "$folder/simulation.log" 2>/dev/null | tail -1)
if [ $status -eq 0 ] && [ "${verdict#tracker x: PASS}" != "$verdict" ]; then
    echo "$verdict, $source"
    exit 0
fi
[ -n "$verdict" ] || { tail -5 "$folder/simulation.log" 2>/dev/null; fail "simulator exit $status without a verdict, $source"; }
fail "${verdict#tracker x: FAIL, }, simulator exit $status, $source"
