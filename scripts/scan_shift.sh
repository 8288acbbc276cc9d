#!/bin/sh
# Scan shift check of a stitched netlist: scan_shift.sh NETLIST RECORD [FOLDER]
netlist=$1
record=$2
folder=${3:-build/checks/scan_shift}
simulate=${SIMULATE:-tools/simulate.sh}
fail() {
    echo "scan shift: FAIL, $*"
    exit 1
}

[ -n "$record" ] || fail "usage: scan_shift.sh NETLIST RECORD [FOLDER]"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$record" ] || fail "no scan stitch record $record"
mkdir -p "$folder" || fail "no folder $folder"
rm -f "$folder/scan_chains.svh" "$folder/simulation.log"

# CHAINS
tclsh scripts/scan_chains.tcl "$record" "$folder/scan_chains.svh" || fail "unreadable scan stitch record $record"

# SIMULATION
start=$(date +%s)
$simulate netlist scan_shift_tb "$folder/simulation.log" scripts "$folder" "$netlist" scripts/scan_shift_tb.sv
status=$?
echo "simulation: $(($(date +%s) - start)) s, log $folder/simulation.log"

# VERDICT
# The testbench's own line counts only when the simulator also ended cleanly.
grep -E "^chain [0-9]+: " "$folder/simulation.log" 2>/dev/null | head -30
verdict=$(grep "^scan shift: " "$folder/simulation.log" 2>/dev/null | tail -1)
if [ $status -eq 0 ] && [ "${verdict#scan shift: PASS}" != "$verdict" ]; then
    echo "$verdict, $netlist"
    exit 0
fi
[ -n "$verdict" ] || { tail -5 "$folder/simulation.log" 2>/dev/null; fail "simulator exit $status without a verdict, $netlist"; }
fail "${verdict#scan shift: FAIL, }, simulator exit $status, $netlist"
