#!/bin/sh
# The abstract check must reject an obstruction over the west pins: abstract_blocked.sh BUILD [FOLDER]
build=$1
folder=${2:-build/abstract/cases}
copy=$folder/blocked
mkdir -p "$copy/handoff" || exit 1

# BLOCKED COPY
# The router ignores an obstruction of the block over the block's own pins, as the whole-outline obstruction of
# every abstract is, so this one reaches 2 um past the west edge, across the top's way into each pin.
awk '{ print } /^  OBS$/ { print "    LAYER Metal3 ;"; print "     RECT  -2 0 0.72 918.54 ;"; added = 1 }
    END { exit !added }' "$build/handoff/lsu.lef" > "$copy/handoff/lsu.lef" \
    || { echo "abstract cases: FAIL, no obstruction section in $build/handoff/lsu.lef"; exit 1; }
ln -sf "$(realpath "$build/handoff/lsu.v")" "$copy/handoff/lsu.v"

scripts/check_abstract.sh "$copy" "$copy/check" > "$folder/blocked.out" 2>&1
status=$?
cat "$folder/blocked.out"
if [ $status -ne 0 ] && grep -Eq "^abstract blocked: FAIL, [0-9]+ of [0-9]+ pins .*(, [1-9][0-9]* violations|not reached: )" \
    "$folder/blocked.out"; then
    echo "abstract cases: PASS, the obstruction over the west pins rejected"
    exit 0
fi
echo "abstract cases: FAIL, the obstruction over the west pins NOT rejected (exit $status), see $folder/blocked.out"
exit 1
