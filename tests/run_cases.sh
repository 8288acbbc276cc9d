#!/bin/sh
# Bad inputs that the scan shift, reset and floorplan checks must reject: run_cases.sh NETLIST RECORD DATABASE [FOLDER]
# PLACE_ROUTE names the place-and-route command.
netlist=$1
record=$2
database=$3
folder=${4:-build/checks/cases}
missed=0
mkdir -p "$folder" || exit 1

# expect NAME PATTERN COMMAND...: the command must fail and print a line that matches the pattern.
expect() {
    name=$1
    pattern=$2
    shift 2
    "$@" > "$folder/$name.out" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$folder/$name.out"; then
        echo "case $name: rejected as expected ($(grep -E "$pattern" "$folder/$name.out" | head -1))"
    else
        echo "case $name: NOT rejected (exit $status), see $folder/$name.out"
        missed=$((missed + 1))
    fi
}

# SCAN SHIFT
# Chains 2 and 5 trade their scan inputs, and chain 6 trades with the fabric chain.
tclsh tests/cases/scan_swap.tcl "$netlist" "$folder/swap_2_5.v" scan_in_buffered_2 scan_in_buffered_5 || missed=$((missed + 1))
expect swap_2_5 "^scan shift: FAIL, [0-9]+ mismatches" scripts/scan_shift.sh "$folder/swap_2_5.v" "$record" "$folder/swap_2_5"
tclsh tests/cases/scan_swap.tcl "$netlist" "$folder/swap_6_7.v" scan_in_buffered_6 scan_in_buffered_7 || missed=$((missed + 1))
expect swap_6_7 "^scan shift: FAIL, [0-9]+ mismatches" scripts/scan_shift.sh "$folder/swap_6_7.v" "$record" "$folder/swap_6_7"
expect no_netlist "^scan shift: FAIL, no netlist" scripts/scan_shift.sh "$folder/missing.v" "$record" "$folder/no_netlist"

# RESET
tests/cases/reset_removed.sh "$folder/reset_removed" || missed=$((missed + 1))
expect reset_removed "^axi_arvalid: wrong at" scripts/reset_x.sh rtl "$folder/reset_removed/lsu.f" "$folder/reset_removed/run"

# SCAN CHAIN BALANCE
CASE_SOURCE=$database CASE_TARGET=$folder/unbalanced.odb $PLACE_ROUTE tests/cases/scan_unbalance.tcl > "$folder/unbalance.log" 2>&1 \
    || { echo "case unbalanced: no bad database, see $folder/unbalance.log"; missed=$((missed + 1)); }
expect unbalanced "^FAIL scan_chain_balance: " env CHECK_DB=$folder/unbalanced.odb $PLACE_ROUTE scripts/check_floorplan.tcl

if [ $missed -ne 0 ]; then
    echo "check cases: FAIL, $missed bad inputs not rejected"
    exit 1
fi
echo "check cases: PASS, every bad input rejected"
