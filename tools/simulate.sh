#!/bin/sh
# Four-state simulation for the project's own checks: simulate.sh rtl|netlist TOP LOG SOURCE...
# A directory among the sources is an include path and a .f file a list of sources. Exits with poppy's status.
if [ $# -lt 4 ]; then
    echo "simulate.sh: rtl|netlist TOP LOG SOURCE..." >&2
    exit 2
fi
kind=$1
top=$2
log=$3
shift 3

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set -- "$@" $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
case $kind in
    rtl) ;;
    netlist) set -- -nospecify "$@" $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v ;;
    *) echo "simulate.sh: kind '$kind' is neither rtl nor netlist" >&2; exit 2 ;;
esac

# ARGUMENTS
count=$#
while [ $count -gt 0 ]; do
    argument=$1
    shift
    case $argument in
        *.f) set -- "$@" -f "$argument" ;;
        *) if [ -d "$argument" ]; then set -- "$@" "+incdir+$argument"; else set -- "$@" "$argument"; fi ;;
    esac
    count=$((count - 1))
done

threads=${CHECK_THREADS:-2}
poppy sim --threads $threads --build-threads $threads --timescale 1ns/1ps -DFUNCTIONAL --top "$top" "$@" > "$log" 2>&1
