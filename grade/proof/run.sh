#!/bin/sh
# grade/proof/run.sh [BUILD]: run from the project root; BUILD defaults to build/lsu_150/proof
build=${1:-build/lsu_150/proof}
proof=grade/proof
work=$build/work

# PATCHED RTL
grade/sources.sh "$build" > /dev/null || exit 1
rm -rf "$work" && mkdir -p "$work" || exit 1

# INSTRUMENTED COPIES
# Each module gets its property file at its end, and the ports that the top-level properties read.
instrument() {
    module=$1; props=$2; port=$3
    awk -v port="$port" -v props="$props" '
        { line[NR] = $0 }
        /^endmodule/ { last = NR }
        END {
            for (n = 1; n <= NR; n++) {
                if (port != "" && !added && line[n] == ");") { print "  , " port; added = 1 }
                if (n == last) print "`include \"" props "\""
                print line[n]
            }
            if (port != "" && !added) exit 1
        }' "$build/rtl/$module.v" > "$work/$module.v" || { echo "proof: cannot instrument $module"; exit 1; }
}
instrument lsu_req_port req_port_props.svh "output wire check_prev_open"
instrument lsu_issue issue_props.svh "output wire check_seq_open"
instrument lsu_tracker tracker_props.svh ""
instrument lsu_sb_tags sb_tags_props.svh ""
instrument lsu_region_table region_props.svh "input wire [25:0] check_block"
cp $proof/*_top.sv $proof/*_props.svh $proof/head_flags.sby "$work/" || exit 1

# PROOF
# The port task proves what the request port guarantees about the head, and the others assume it. Each flag of the
# tracker and the region table is proved in a run of its own, three runs at a time.
prove() {
    name=$1; task=$2; entry=$3; from=$4
    mkdir -p "$work/$name"
    cp "$from"/*.v "$from"/*.sv "$from"/*.svh "$work/$name/"
    sed "s/=ENTRY/=$entry/" "$from/head_flags.sby" > "$work/$name/head_flags.sby"
    if (cd "$work/$name" && sby -f head_flags.sby "$task") > "$work/$name.log" 2>&1; then
        echo "pass $name" > "$work/$name.result"
    else
        echo "FAIL $name" > "$work/$name.result"
    fi
}

mkdir -p "$work/files"
mv "$work"/*.v "$work"/*.sv "$work"/*.svh "$work/head_flags.sby" "$work/files/"
jobs="port:port:0 tags:tags:0 alloc:alloc:0 minimum:minimum:0 choice:choice:0"
for entry in $(seq 0 31); do jobs="$jobs flag_$entry:flag:$entry"; done
for entry in $(seq 0 15); do jobs="$jobs region_$entry:region:$entry"; done
running=0
for job in $jobs; do
    IFS=: read -r name task entry <<JOB
$job
JOB
    prove "$name" "$task" "$entry" "$work/files" &
    running=$((running + 1))
    if [ $running -eq 3 ]; then wait; running=0; fi
done
wait

count=$(echo $jobs | wc -w)
passed=$(cat "$work"/*.result 2>/dev/null | grep -c "^pass")
grep -h "^FAIL" "$work"/*.result
echo "proof: $passed of $count runs passed"
[ "$passed" -eq "$count" ] || { echo "proof: FAIL, see the logs in $work"; exit 1; }

# BROKEN UPDATE
# The flag run on a tracker that clears the flag of a new entry must fail.
mkdir -p "$work/broken_files"
cp "$work/files"/* "$work/broken_files/"
sed -i 's/same_head\[e\] <= 1'"'"'b1;/same_head[e] <= 1'"'"'b0;/' "$work/broken_files/lsu_tracker.v"
grep -q "same_head\[e\] <= 1'b0;" "$work/broken_files/lsu_tracker.v" || { echo "proof: broken update not applied"; exit 1; }
prove broken flag 0 "$work/broken_files"
if grep -q "^pass" "$work/broken.result"; then
    echo "proof: the broken update passed, so the proof checks nothing"
    exit 1
fi
grep -m1 "Assert failed" "$work/broken/head_flags_flag/logfile.txt"
echo "proof: PASS, and the broken update fails"
