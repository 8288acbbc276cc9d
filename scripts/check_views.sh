#!/bin/sh
# Timing views of a build against its flat layout at each corner: check_views.sh BUILD [FOLDER]
build=$1
folder=${2:-$build/views}
failed=0
mkdir -p "$folder" || exit 1
for mode in func shift; do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        for side in flat model; do
            name=${side}_${mode}_$corner
            env FLOW_BUILD="$build" VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_SIDE=$side VIEW_SLACKS="$folder/$name.txt" \
                $PLACE_ROUTE scripts/check_views.tcl > "$folder/$name.log" 2>&1 \
                || { echo "views $mode $corner: FAIL, the $side side stopped, see $folder/$name.log"; failed=1; continue 2; }
        done
        tclsh scripts/compare_views.tcl "$folder/flat_${mode}_$corner.txt" "$folder/model_${mode}_$corner.txt" \
            "$mode $corner" || failed=1
    done
done
exit $failed
