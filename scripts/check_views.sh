#!/bin/sh
# Timing views of a build against its flat layout at each corner: check_views.sh BUILD [FOLDER]
build=$1
folder=${2:-$build/views}
failed=0
mkdir -p "$folder" || exit 1
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    for side in flat model; do
        env FLOW_BUILD="$build" VIEW_CORNER=$corner VIEW_SIDE=$side VIEW_SLACKS="$folder/${side}_$corner.txt" \
            $PLACE_ROUTE scripts/check_views.tcl > "$folder/${side}_$corner.log" 2>&1 \
            || { echo "views $corner: FAIL, the $side side stopped, see $folder/${side}_$corner.log"; failed=1; continue 2; }
    done
    tclsh scripts/compare_views.tcl "$folder/flat_$corner.txt" "$folder/model_$corner.txt" "$corner" || failed=1
done
exit $failed
