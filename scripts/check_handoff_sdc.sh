#!/bin/sh
# Each hand-off SDC of a build read in a fresh timing session: check_handoff_sdc.sh BUILD [FOLDER]
build=$1
folder=${2:-$build/handoff_sdc}
failed=0
mkdir -p "$folder" || exit 1
for mode in func shift; do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        sdc=$build/handoff/lsu_${mode}_$corner.sdc
        log=$folder/${mode}_$corner.log
        if [ ! -f "$sdc" ]; then echo "handoff sdc: FAIL, $sdc is missing"; failed=1; continue; fi
        env FLOW_BUILD="$build" SDC_CORNER=$corner SDC_FILE="$sdc" SDC_HANDOFF="$build/handoff" \
            $PLACE_ROUTE scripts/check_handoff_sdc.tcl > "$log" 2>&1 \
            && grep "^handoff sdc:" "$log" \
            || { echo "handoff sdc: FAIL, $sdc: $(grep -m1 'check_handoff_sdc\|Error' "$log")"; failed=1; }
    done
done
exit $failed
