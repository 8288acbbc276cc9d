#!/bin/sh
# Bad lists that the ECO change check must reject: eco_cases.sh LIST [FOLDER]
list=$1
folder=${2:-build/lsu_eco/cases}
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

tclsh tests/cases/eco_bad_lists.tcl "$list" "$folder" || missed=$((missed + 1))
expect too_many "^eco changes: FAIL, [0-9]+ changed instances, over 3 %" tclsh eco/check_changes.tcl "$folder/too_many.txt"
expect macro_moved "^eco changes: FAIL, macro \S+ moved" tclsh eco/check_changes.tcl "$folder/macro_moved.txt"
expect clock_buffer "^eco changes: FAIL, clock tree changed: clock_buffer" tclsh eco/check_changes.tcl "$folder/clock_buffer.txt"
expect other_register "^eco changes: FAIL, clock tree changed: register" tclsh eco/check_changes.tcl "$folder/other_register.txt"
expect port_register_no_arrival "^eco changes: FAIL, port register \S+ moved without its leaf and arrival" \
    tclsh eco/check_changes.tcl "$folder/port_register_no_arrival.txt"
expect unread "^eco changes: FAIL, unread line" tclsh eco/check_changes.tcl "$folder/unread.txt"
expect no_list "^eco changes: FAIL, no list" tclsh eco/check_changes.tcl "$folder/missing.txt"

if [ $missed -ne 0 ]; then
    echo "eco cases: FAIL, $missed bad lists not rejected"
    exit 1
fi
echo "eco cases: PASS, every bad list rejected"
