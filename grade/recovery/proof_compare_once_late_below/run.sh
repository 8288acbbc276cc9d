#!/bin/sh
# grade/recovery/proof_compare_once_late_below/run.sh BUILD: run from the project root
build=$1
[ -n "$build" ] || { echo "usage: grade/recovery/proof_compare_once_late_below/run.sh BUILD"; exit 1; }
proof=grade/recovery/proof_compare_once_late_below
shared=grade/proof/input_select
before_patches="grade/rtl/01_head_flags.patch grade/rtl/02_shallow_compares.patch grade/rtl/03_id_choice.patch
    grade/rtl/04_freed_id.patch grade/rtl/05_input_select.patch fix/rtl/lsu_150.patch"
patch=grade/recovery/06_compare_once_late_below.patch
kept="lsu.v lsu_req_port.v lsu_tracker.v lsu_sb_tags.v lsu_region_table.v"
started=$(date +%s)

for tool in yosys sby; do
    command -v $tool > /dev/null || { echo "proof: FAIL, $tool not found"; exit 1; }
done
for file in $patch $before_patches $shared/check.svh $shared/port.svh $proof/compare_once_late_below.sby; do
    [ -f "$file" ] || { echo "proof: FAIL, $file not found"; exit 1; }
done

# RTL BEFORE AND AFTER
# Before is the grade's RTL up to the release 1.2 change, after adds the patch that compares once and selects the
# block below late.
rm -rf "$build" && mkdir -p "$build/before" "$build/after" || exit 1
for file in $(cat rtl/lsu.f); do
    cp "$file" "$build/before/" || exit 1
done
for earlier in $before_patches; do
    patch --quiet --batch --no-backup-if-mismatch -d "$build/before" -p1 < "$earlier" \
        || { echo "proof: $earlier does not apply"; exit 1; }
done
cp "$build/before"/*.v "$build/after/" || exit 1
patch --quiet --batch --no-backup-if-mismatch -d "$build/after" -p1 < "$patch" \
    || { echo "proof: $patch does not apply"; exit 1; }

# FLAT COPIES
# As in the request-input proof: the request port, tracker, tags and region table stay with the top's glue, every
# other module and every register is cut, and the miter of two such copies is one step from a shared state.
flatten_copy() {
    folder=$1; name=$2
    others=""
    for file in $(cat rtl/lsu.f); do
        case " $kept " in *" $(basename "$file") "*) ;; *) others="$others $folder/$(basename "$file")" ;; esac
    done
    sources=""
    for file in $kept; do sources="$sources $folder/$file"; done
    yosys -q -l "$folder.log" -p "read_verilog -sv -lib $others; read_verilog -sv $sources; hierarchy -check -top lsu;
        proc; flatten; memory_map; opt_clean -purge; expose -evert lsu/t:lsu_*; expose -evert-dff lsu/t:\$dff lsu/t:\$adff; opt_clean;
        rename lsu $name; write_rtlil $folder.il" > /dev/null 2>&1 || { echo "proof: cannot flatten $folder"; exit 1; }
}

# MITER
# Both copies must have the same ports and registers. Every flag bit of the tracker, the tags and the region table
# is a job of its own, and every other output and next register value is one more job (0).
miter_for() {
    before=$1; after=$2; work=$3
    mkdir -p "$work" || return 1
    yosys -q -l "$work/miter.log" -p "read_rtlil $before; read_rtlil $after; miter -equiv -flatten -make_outputs before after miter;
        hierarchy -top miter; write_verilog -noattr $work/miter_raw.v" > /dev/null || { echo "proof: no miter"; return 1; }

    # A register with an asynchronous reset shows its reset value for as long as the reset is asserted.
    awk '/^  output .*\\gold_.*\.r ;$/ {
            name = $(NF-1); sub(/^\\gold_/, "", name); sub(/\.r$/, "", name)
            print "    assume (!\\gold_" name ".r  || \\in_" name ".q  == \\gold_" name ".v );"
        }' "$work/miter_raw.v" > "$work/resets.svh" || return 1
    [ -s "$work/resets.svh" ] || { echo "proof: no register with a reset found"; return 1; }
    for name in $(cat "$shared/check.svh" "$work/resets.svh" | grep -o '\\in_[^ ]*' | sort -u); do
        grep -q -F -e "input $name ;" -e "] $name ;" "$work/miter_raw.v" || { echo "proof: the miter has no input $name"; return 1; }
    done

    awk '/^  output .*\\gold_/ {
            name = $(NF-1); sub(/^\\gold_/, "", name)
            width = 1
            if ($2 ~ /^\[/) { split(substr($2, 2), range, ":"); width = range[1] + 1 }
            if (name ~ /(same_head|same_head_r|u_region_table\.match)\.d$/) {
                for (b = 0; b < width; b++) {
                    job++
                    bit = (width > 1) ? " [" b "]" : " "
                    flags[job] = "    assert (\\gold_" name bit " == \\gate_" name bit ");"
                    label[job] = name (width > 1 ? "[" b "]" : "")
                }
            } else {
                rest = rest "    assert (\\gold_" name "  == \\gate_" name " );\n"
            }
        }
        END {
            print "  always @(*) begin" > checks
            print "`ifdef CHECK_0" > checks
            printf "%s", rest > checks
            print "`endif" > checks
            for (n = 1; n <= job; n++) {
                print "`ifdef CHECK_" n > checks
                print flags[n] > checks
                print "`endif" > checks
                print n " " label[n] > jobs
            }
            print "  end" > checks
        }' checks="$work/checks.svh" jobs="$work/jobs.txt" "$work/miter_raw.v" || return 1
    [ -s "$work/jobs.txt" ] || { echo "proof: no flag found"; return 1; }
    echo "0 other outputs" >> "$work/jobs.txt"

    awk -v check="$shared/check.svh" -v resets="$work/resets.svh" -v checks="$work/checks.svh" '
        /^endmodule/ {
            while ((getline line < check) > 0) print line
            print ""
            print "  always @(*) begin"
            while ((getline line < resets) > 0) print line
            print "  end"
            print ""
            while ((getline line < checks) > 0) print line
        }
        { print }' "$work/miter_raw.v" > "$work/miter.sv" || return 1
}

# A job's result is pass, fail (a counterexample) or undecided (a time-out, an error or no answer).
prove() {
    work=$1; job=$2
    mkdir -p "$work/job_$job" || return 1
    ln -sf ../miter.sv "$work/job_$job/miter.sv"
    sed "s/CHECK_JOB/CHECK_$job/" "$proof/compare_once_late_below.sby" > "$work/job_$job/compare_once_late_below.sby"
    (cd "$work/job_$job" && sby -j 1 -f compare_once_late_below.sby step) > "$work/job_$job.log" 2>&1
    if grep -q "DONE (PASS, rc=0)" "$work/job_$job.log"; then
        echo "pass $job" > "$work/job_$job.result"
    elif grep -q "DONE (FAIL, rc=2)" "$work/job_$job.log"; then
        echo "fail $job" > "$work/job_$job.result"
    else
        echo "undecided $job" > "$work/job_$job.result"
    fi
}

flatten_copy "$build/before" before || exit 1
flatten_copy "$build/after" after || exit 1

# ENTRY ORDER
# The invariant that the shared state holds, proven on the request port before the patch, which the patch keeps.
mkdir -p "$build/port" || exit 1
awk -v props="$shared/port.svh" '
    /^endmodule/ { while ((getline line < props) > 0) print line }
    { print }' "$build/before/lsu_req_port.v" > "$build/port/lsu_req_port.v" || exit 1
cp "$proof/compare_once_late_below.sby" "$build/port/" || exit 1
(cd "$build/port" && sby -j 1 -f compare_once_late_below.sby port) > "$build/port/sby.log" 2>&1
if grep -q "DONE (PASS, rc=0)" "$build/port/sby.log"; then
    grep -h "DONE" "$build/port/sby.log" | tail -1
else
    tail -20 "$build/port/sby.log"
    echo "proof: FAIL, the entry order of the request port, see $build/port"
    exit 1
fi

# PROOF
# Three jobs at a time, each one process at a time, so that the proof keeps to three cores.
miter_for "$build/before.il" "$build/after.il" "$build/proof" || exit 1
running=0
for job in $(cut -d' ' -f1 "$build/proof/jobs.txt"); do
    prove "$build/proof" "$job" &
    running=$((running + 1))
    if [ $running -eq 3 ]; then wait; running=0; fi
done
wait
count=$(wc -l < "$build/proof/jobs.txt")
passed=$(cat "$build/proof"/*.result 2>/dev/null | grep -c "^pass")
for failed in $(cat "$build/proof"/*.result | awk '$1 != "pass" {print $2}'); do
    grep "^$failed " "$build/proof/jobs.txt" | sed "s/^/$(awk '{print $1}' "$build/proof/job_$failed.result") /"
done
echo "proof: $passed of $count runs passed"
[ "$passed" -eq "$count" ] || { echo "proof: FAIL, see the logs in $build/proof"; exit 1; }

# BROKEN COPIES
# Each must fail on every flag named with it, each by a counterexample. The first takes the block below for any head
# change while the request inputs show a pop that starts there, not only when the head comes from the request. The
# second leaves out the wrap of the block below at request block 0 in the region table. The procedure keeps its
# variables apart from name, file and job, which the procedures above set in the same shell.
broken_copy() {
    copy=$1; copy_file=$2; copy_edit=$3; copy_made=$4; copy_flags=$5
    mkdir -p "$build/$copy" || exit 1
    cp "$build/after"/*.v "$build/$copy/" || exit 1
    sed -i "$copy_edit" "$build/$copy/$copy_file"
    grep -q -F "$copy_made" "$build/$copy/$copy_file" || { echo "proof: FAIL, the copy $copy was not made"; exit 1; }
    flatten_copy "$build/$copy" after || exit 1
    miter_for "$build/before.il" "$build/$copy.il" "$build/proof_$copy" || exit 1
    for flag in $copy_flags; do
        job=$(awk -v flag="$flag" '$2 == flag {print $1}' "$build/proof_$copy/jobs.txt")
        [ -n "$job" ] || { echo "proof: FAIL, no job for $flag"; exit 1; }
        prove "$build/proof_$copy" "$job" &
    done
    wait
    for flag in $copy_flags; do
        job=$(awk -v flag="$flag" '$2 == flag {print $1}' "$build/proof_$copy/jobs.txt")
        if ! grep -q "^fail" "$build/proof_$copy/job_$job.result"; then
            echo "proof: FAIL, the copy $copy gave $(cut -d' ' -f1 "$build/proof_$copy/job_$job.result") on $flag"
            exit 1
        fi
        echo "$copy, $flag: $(grep -m1 "Assert failed" "$build/proof_$copy/job_$job.log" | sed 's/^.*Assert failed/Assert failed/')"
    done
}

broken_copy broken_select lsu_req_port.v \
    's/assign target_below = target_input & in_below;/assign target_below = in_below;/' \
    "assign target_below = in_below;" \
    "u_tracker.same_head.d[0] u_sb_tags.g_entry[0].g_used.same_head_r.d u_region_table.match.d[15]"
broken_copy broken_wrap lsu_region_table.v \
    's/below_match = input_block_zero ? limit_below : /below_match = /' \
    "below_match = ~base_order[1] & ~base_order[0]" \
    "u_region_table.match.d[15]"

echo "proof: $(( $(date +%s) - started )) s"
echo "proof: PASS, and both broken copies fail"
