#!/bin/sh
# The strict antenna check must reject a metal plate on an SRAM input net:
# antenna_plate.sh GDS TOPCELL DEF [FOLDER] [THREADS]
gds=$1
top=$2
def=$3
folder=${4:-build/antenna/cases}
threads=${5:-4}
mkdir -p "$folder" || exit 1

# PLATED COPY
# The data input A_DIN[16] of the ROB's upper data SRAM is routed up to Metal5 and back down beside the pin, so up to
# Metal4 its stub carries the SRAM's gates and no driver. A Metal4 plate in the halo below the macro joins that stub.
instance=u_rob.u_data_hi.u_macro
pin='A_DIN[16]'
python3 tests/cases/antenna_plate.py plate "$gds" "$top" "$def" "$instance" "$pin" "$folder/plate.gds" \
    "$folder/plate.json" > "$folder/plate.out" 2>&1 \
    || { echo "antenna cases: FAIL, no plated GDS ($(tail -1 "$folder/plate.out"))"; exit 1; }

# STRICT CHECK
scripts/antenna_strict.sh "$folder/plate.gds" "$top" "$folder/run" "$threads" > "$folder/strict.out" 2>&1
status=$?
result=$(tail -1 "$folder/strict.out")
# Only rule items may fail the run, not a fault of the run itself.
rules_only='^antenna strict: FAIL .*, [1-9][0-9]* violations, .*\((Ant\.\w+ [0-9]+(, )?)+\)$'
if [ $status -eq 0 ] || ! echo "$result" | grep -Eq "$rules_only"; then
    echo "antenna cases: FAIL, the plate on $instance/$pin NOT rejected by a rule (exit $status: $result)"
    exit 1
fi
python3 tests/cases/antenna_plate.py report "$folder/run/antenna.lyrdb" "$folder/plate.json" \
    > "$folder/report.out" 2>&1 \
    || { echo "antenna cases: FAIL, rejected for another cause ($(tail -1 "$folder/report.out"))"; exit 1; }
echo "antenna cases: PASS, $(tail -1 "$folder/report.out" | sed 's/^antenna plate: //')"
