#!/bin/sh
# Stricter copy of the kit's antenna deck on a GDS: antenna_strict.sh GDS TOPCELL FOLDER [THREADS]
# FOLDER gets the run's log, report and run time. The edited deck is written to a temporary folder outside the
# repository (under TMPDIR, or /tmp) and removed when the run ends, so that no copy of the kit's deck lies in the
# build folder, which may be inside the repository.
gds=$1
top=$2
folder=$3
threads=${4:-4}
rule_decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
repository=$(cd "$(dirname "$0")/.." && pwd -P)

fail() {
    echo "antenna strict: FAIL $gds, $1"
    exit 1
}

[ $# -ge 3 ] && [ $# -le 4 ] || { echo "usage: antenna_strict.sh GDS TOPCELL FOLDER [THREADS]"; exit 1; }
[ -s "$gds" ] || fail "no GDS"
[ -s "$rule_decks/antenna.drc" ] || fail "no antenna deck in $rule_decks"
mkdir -p "$folder" || fail "no folder $folder"
deck_dir=$(mktemp -d "${TMPDIR:-/tmp}/antenna_strict.XXXXXX") || fail "no temporary folder for the deck"
trap 'rm -rf "$deck_dir"' EXIT
case "$(realpath -m "$deck_dir")/" in
    "$repository"/*) fail "the deck's folder $deck_dir lies inside the repository, where no copy of the kit's deck may go" ;;
esac

# STRICT DECK
# A layer's ratio is taken as zero only where the net, as joined up to that layer, holds more than 0.16 um2 of
# diffusion, and the kit's net-wide diode flag is dropped. A net into an SRAM is thus held to the limit without diode on
# every layer below the one where its driver or a diode joins. Each edit must change exactly one line, so that a kit
# deck of another shape stops the check instead of passing unchanged.
cp "$rule_decks/antenna.drc" "$deck_dir/strict.drc" || fail "no copy of the deck"
for edit in \
    's/area(d) > 0.16 ? 1 : 0/0/' \
    's/{ var =>/{ "d" => diode, var =>/' \
    's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    "s|^ *script_dir = .*|script_dir = '$rule_decks'|"; do
    sed -e "$edit" "$deck_dir/strict.drc" > "$deck_dir/strict.drc.new" || fail "sed stopped on '$edit'"
    changed=$(diff "$deck_dir/strict.drc" "$deck_dir/strict.drc.new" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "the edit '$edit' changed $changed lines of the kit's deck, not one"
    mv "$deck_dir/strict.drc.new" "$deck_dir/strict.drc"
done

# RUN
# KLayout takes a relative report path from the layout's folder, so both go in as absolute paths.
log=$folder/antenna.log
report=$(cd "$folder" && pwd -P)/antenna.lyrdb
rm -f "$log" "$report" "$folder/time.txt"
/usr/bin/time -o "$folder/time.txt" -f "%e %M" klayout -b -r "$deck_dir/strict.drc" -rd input="$(realpath "$gds")" \
    -rd topcell="$top" -rd report="$report" -rd threads="$threads" > "$log" 2>&1
status=$?

# RESULT
# Every rule category must show in the log and in the report, and every layer that a routed block uses must have been
# read, so that an empty or misread layout cannot pass.
python3 - "$gds" "$log" "$report" "$status" "$folder/time.txt" <<'EOF'
import re
import sys

gds, log, report, status, time_file = sys.argv[1:]
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
expected = ["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in metals for rule in "be"] \
    + [f"Ant.{rule}_{via}" for via in vias for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"]
read = ["activ", "gatpoly", "cont", "metal1", "via1", "metal2", "via2", "metal3", "via3", "metal4", "via4", "metal5"]
faults = []

try:
    seconds, kilobytes = open(time_file).read().split("\n")[-2].split()
    run_time = f"{float(seconds):.0f} s, {int(kilobytes) / 1e6:.1f} GB"
except (OSError, ValueError, IndexError):
    run_time = "no run time"
if status != "0":
    faults.append(f"klayout exit {status}")

executed = set()
polygons = {}
errors = []
try:
    for line in open(log, errors="replace"):
        if line.startswith("ERROR"):
            errors.append(line.strip())
        found = re.search(r": Executing (?:rule )?(Ant\.\w+)\s*$", line)
        if found:
            executed.add(found.group(1))
        found = re.search(r": (\w+)_drw has (\d+) polygons", line)
        if found:
            polygons[found.group(1)] = int(found.group(2))
except OSError:
    faults.append("no log")
if errors:
    faults.append(f"{len(errors)} errors in the log, first {errors[0][:120]}")
missing = [name for name in expected if name not in executed]
if missing:
    faults.append(f"log lacks {len(missing)} rules ({', '.join(missing[:4])})")
empty = [layer for layer in read if polygons.get(layer, 0) == 0]
if empty:
    faults.append(f"no polygons read on {', '.join(empty)}")

categories = 0
violations = None
fired = []
try:
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(report)
    names = {category.name(): category.num_items() for category in database.each_category()}
    categories = len(names)
    violations = sum(1 for _ in database.each_item())
    fired = [f"{name} {count}" for name, count in names.items() if count]
    absent = [name for name in expected if name not in names]
    if absent:
        faults.append(f"report lacks {len(absent)} categories ({', '.join(absent[:4])})")
except Exception as error:
    faults.append(f"no readable report {report} ({str(error).splitlines()[0]})")
if violations:
    faults.append(", ".join(fired))

counted = "no" if violations is None else violations
verdict = "FAIL" if faults else "PASS"
detail = f" ({'; '.join(faults)})" if faults else ""
print(f"antenna strict: {verdict} {gds}, {categories} categories, {counted} violations, {run_time}{detail}")
sys.exit(1 if faults else 0)
EOF
