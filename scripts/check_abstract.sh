#!/bin/sh
# A build's LEF abstract as a fixed macro in a top of its own, routed: check_abstract.sh BUILD [FOLDER]
build=$1
folder=${2:-build/abstract/$(basename "$build")}
name=$(basename "$build")
: "${FLOW_THREADS:=4}"
export FLOW_THREADS
mkdir -p "$folder" || exit 1
rm -f "$folder/result.txt"
for file in "$build/handoff/lsu.lef" "$build/handoff/lsu.v"; do
    [ -f "$file" ] || { echo "abstract $name: FAIL, $file is missing"; exit 1; }
done

start=$(date +%s.%N)
env ABSTRACT_LEF="$build/handoff/lsu.lef" ABSTRACT_NETLIST="$build/handoff/lsu.v" ABSTRACT_WORK="$folder" \
    $PLACE_ROUTE scripts/check_abstract.tcl > "$folder/check.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
if [ $status -ne 0 ] || [ ! -f "$folder/result.txt" ]; then
    message=$(grep -m1 -i 'error' "$folder/check.log")
    echo "abstract $name: FAIL, the place-and-route run stopped (exit $status): ${message:-no error printed}, see $folder/check.log"
    exit 1
fi

# RESULT
value() {
    awk -v key="$1" '$1 == key { print $2; found = 1 } END { if (!found) print "missing" }' "$folder/result.txt"
}
pins=$(value signal_pins)
ports_reached=$(value ports_reached)
pins_reached=$(value pins_reached)
nets_whole=$(value nets_whole)
violations=$(value violations)
straps=$(value straps)
straps_joined=$(value straps_joined)
for figure in "$pins" "$ports_reached" "$pins_reached" "$nets_whole" "$violations" "$straps" "$straps_joined"; do
    case $figure in
        ''|*[!0-9]*) echo "abstract $name: FAIL, unparsed result in $folder/result.txt"; exit 1 ;;
    esac
done
counts="$pins_reached of $pins pins and $ports_reached of $pins ports reached, $nets_whole nets whole,"
counts="$counts $violations violations, $straps_joined of $straps TopMetal1 straps joined, $seconds s"
if [ "$pins" -gt 0 ] && [ "$straps" -gt 0 ] && [ "$pins_reached" -eq "$pins" ] && [ "$ports_reached" -eq "$pins" ] \
    && [ "$nets_whole" -eq "$pins" ] && [ "$violations" -eq 0 ] && [ "$straps_joined" -eq "$straps" ]; then
    echo "abstract $name: PASS, $counts"
    exit 0
fi
details=$(awk '$1 ~ /^(unreached|unfed|violation)$/ { sub(/^unreached /, "not reached: "); sub(/^unfed /, "strap not joined: ");
    sub(/^violation /, "violation: "); if (n++ < 5) printf "%s%s", (n > 1 ? "; " : ""), $0 }' "$folder/result.txt")
echo "abstract $name: FAIL, $counts; $details"
exit 1
