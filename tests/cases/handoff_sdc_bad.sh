#!/bin/sh
# The hand-off SDC check must reject a sourced script, a reference register that is not there and a crossing that
# matches nothing: handoff_sdc_bad.sh BUILD [FOLDER]
build=$1
folder=${2:-$build/handoff_sdc_cases}
corner=slow_1p08V_125C
good=$build/handoff/lsu_func_$corner.sdc
mkdir -p "$folder" || exit 1
[ -f "$good" ] || { echo "handoff sdc cases: FAIL, $good is missing"; exit 1; }

cp constraints/lsu_func.sdc "$folder/sourced.sdc"
sed 's/-reference_pin \[get_pins {u_\([a-z_]*\)\./-reference_pin [get_pins {u_\1_missing./' "$good" > "$folder/reference.sdc"
sed 's/u_cfg_cdc\.core_addr\*/u_cfg_cdc.core_address*/' "$good" > "$folder/crossing.sdc"
for case in sourced reference crossing; do
    if cmp -s "$good" "$folder/$case.sdc"; then echo "handoff sdc cases: FAIL, the $case case changed nothing"; exit 1; fi
done

failed=0
for case in sourced reference crossing; do
    env FLOW_BUILD="$build" SDC_CORNER=$corner SDC_FILE="$folder/$case.sdc" SDC_HANDOFF="$build/handoff" \
        $PLACE_ROUTE scripts/check_handoff_sdc.tcl > "$folder/$case.log" 2>&1
    status=$?
    finding=$(grep -m1 "check_handoff_sdc: " "$folder/$case.log")
    if [ $status -ne 0 ] && [ -n "$finding" ]; then
        echo "handoff sdc cases: $case rejected (${finding#*check_handoff_sdc: })"
    else
        echo "handoff sdc cases: FAIL, $case NOT rejected (exit $status), see $folder/$case.log"
        failed=1
    fi
done
exit $failed
