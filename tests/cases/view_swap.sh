#!/bin/sh
# The view check must reject the slow view in place of the fast one: view_swap.sh BUILD [FOLDER]
build=$1
folder=${2:-$build/views_cases}
mkdir -p "$folder" || exit 1
corner=fast_1p32V_m40C
env FLOW_BUILD="$build" VIEW_CORNER=$corner VIEW_SIDE=flat VIEW_SLACKS="$folder/flat.txt" \
    $PLACE_ROUTE scripts/check_views.tcl > "$folder/flat.log" 2>&1 || { echo "view cases: FAIL, flat side stopped"; exit 1; }
env FLOW_BUILD="$build" VIEW_CORNER=$corner VIEW_SIDE=model VIEW_SLACKS="$folder/model.txt" \
    VIEW_MODEL="$build/handoff/lsu_slow_1p08V_125C.lib" \
    $PLACE_ROUTE scripts/check_views.tcl > "$folder/model.log" 2>&1 || { echo "view cases: FAIL, model side stopped"; exit 1; }
tclsh scripts/compare_views.tcl "$folder/flat.txt" "$folder/model.txt" slow_view_at_fast > "$folder/compare.out" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^views slow_view_at_fast: FAIL, .* slacks, largest difference" "$folder/compare.out"; then
    echo "view cases: PASS, the slow view at the fast corner rejected ($(tail -1 "$folder/compare.out"))"
    exit 0
fi
echo "view cases: FAIL, the slow view at the fast corner NOT rejected (exit $status), see $folder/compare.out"
exit 1
