#!/bin/sh
# grade/proof/input_select/run.sh [BUILD]: run from the project root; BUILD defaults to build/lsu_150/proof_input_select
build=${1:-build/lsu_150/proof_input_select}
proof=grade/proof/input_select
patch=grade/rtl/05_input_select.patch
kept="lsu.v lsu_req_port.v lsu_tracker.v lsu_sb_tags.v lsu_region_table.v"

# RTL BEFORE AND AFTER
# Before is the released RTL with every grade patch named ahead of the input select, after adds that patch.
rm -rf "$build" && mkdir -p "$build/before" "$build/after" || exit 1
for file in $(cat rtl/lsu.f); do
    cp "$file" "$build/before/" || exit 1
done
for earlier in $(ls grade/rtl/*.patch | sort); do
    [ "$earlier" = "$patch" ] && break
    patch --quiet --batch --no-backup-if-mismatch -d "$build/before" -p1 < "$earlier" \
        || { echo "proof: $earlier does not apply"; exit 1; }
done
cp "$build/before"/*.v "$build/after/" || exit 1
patch --quiet --batch --no-backup-if-mismatch -d "$build/after" -p1 < "$patch" \
    || { echo "proof: $patch does not apply"; exit 1; }

# FLAT COPIES
# The request port, tracker, tags and region table stay with the top's glue. Every other module is cut out: its
# inputs become outputs of the copy and its outputs become inputs, which both copies then share. Every register is
# cut the same way, its value an input and its next value, clock and reset outputs. The miter of two such copies is
# the step of an induction over the pair: from one shared state, both must reach one next state and show the same
# outputs. The start is shared too, so the copies agree in every cycle wherever the state holds the invariant of
# the request port, which its own run proves by induction from reset.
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
# Both copies must have the same ports and registers, or the miter is refused. Every output of the copies, and so
# every next register value, must agree. The flags of the tracker, the tags and the region table are proved a bit
# at a time, since the solvers take long over all of them at once, and every other output in one run.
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
    for name in $(cat "$proof/check.svh" "$work/resets.svh" | grep -o '\\in_[^ ]*' | sort -u); do
        grep -q -F -e "input $name ;" -e "] $name ;" "$work/miter_raw.v" || { echo "proof: the miter has no input $name"; return 1; }
    done

    # One job for all other outputs (CHECK_0), and one for each bit of a flag.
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

    awk -v check="$proof/check.svh" -v resets="$work/resets.svh" -v checks="$work/checks.svh" '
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

prove() {
    work=$1; job=$2
    mkdir -p "$work/job_$job" || return 1
    ln -sf ../miter.sv "$work/job_$job/miter.sv"
    sed "s/CHECK_JOB/CHECK_$job/" "$proof/input_select.sby" > "$work/job_$job/input_select.sby"
    if (cd "$work/job_$job" && sby -f input_select.sby step) > "$work/job_$job.log" 2>&1; then
        echo "pass $job" > "$work/job_$job.result"
    else
        echo "FAIL $job" > "$work/job_$job.result"
    fi
}

flatten_copy "$build/before" before || exit 1
flatten_copy "$build/after" after || exit 1

# ENTRY ORDER
# The invariant of the request port before the patch, which the patch leaves as it was.
mkdir -p "$build/port" || exit 1
awk -v props="$proof/port.svh" '
    /^endmodule/ { while ((getline line < props) > 0) print line }
    { print }' "$build/before/lsu_req_port.v" > "$build/port/lsu_req_port.v" || exit 1
cp "$proof/input_select.sby" "$build/port/" || exit 1
if (cd "$build/port" && sby -f input_select.sby port) > "$build/port/sby.log" 2>&1; then
    grep -h "DONE" "$build/port/sby.log" | tail -1
else
    tail -20 "$build/port/sby.log"
    echo "proof: FAIL, the entry order of the request port, see $build/port"
    exit 1
fi

# PROOF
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
for failed in $(cat "$build/proof"/*.result | awk '/^FAIL/ {print $2}'); do
    grep "^$failed " "$build/proof/jobs.txt" | sed 's/^/FAIL /'
done
echo "proof: $passed of $count runs passed"
[ "$passed" -eq "$count" ] || { echo "proof: FAIL, see the logs in $build/proof"; exit 1; }

# BROKEN SELECT
# A copy whose select misses entry1 must fail on the flag of the first read entry.
mkdir -p "$build/broken" || exit 1
cp "$build/after"/*.v "$build/broken/" || exit 1
sed -i 's/~first_of_two & ~valid1 & (~piece | accept)/~first_of_two \& (~piece | accept)/' "$build/broken/lsu_req_port.v"
grep -q "~first_of_two & (~piece | accept)" "$build/broken/lsu_req_port.v" || { echo "proof: broken select not applied"; exit 1; }
flatten_copy "$build/broken" after || exit 1
miter_for "$build/before.il" "$build/broken.il" "$build/proof_broken" || exit 1
job=$(awk '$2 == "u_tracker.same_head.d[0]" {print $1}' "$build/proof_broken/jobs.txt")
[ -n "$job" ] || { echo "proof: no job for the flag of the first read entry"; exit 1; }
prove "$build/proof_broken" "$job"
if grep -q "^pass" "$build/proof_broken/job_$job.result"; then
    echo "proof: the broken select passed, so the proof checks nothing"
    exit 1
fi
grep -m1 "Assert failed" "$build/proof_broken/job_$job.log"
echo "proof: PASS, and the broken select fails"
