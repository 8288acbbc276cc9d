#!/bin/sh
# The base's stage scripts and RTL in its build folder: sources.sh BUILD
# Each stage script is the flow's with the base's settings sourced in place of the flow's. The RTL is the released
# RTL with the 1.2 patch and the base's patches of release 1.4 applied in order. A file is rewritten only when its
# content changes, so the stages behind it rerun only on a real change.
#   BASE_PATCHES   the patches to apply in place of the default list
#   BASE_RECOVERY  off: no power recovery after routing
#   BASE_SEED      synthesis seed, 0 unless set
build=$1
[ -n "$build" ] || { echo "usage: sources.sh BUILD"; exit 1; }
fresh=$build/sources.new
rm -rf "$fresh" && mkdir -p "$fresh/flow" "$fresh/rtl" || exit 1

# STAGE SCRIPTS
# A hook base/flow/STAGE.before_SECTION.tcl goes into the copy of flow/STAGE.tcl ahead of its comment line
# '# SECTION', which must appear there exactly once.
cat flow/settings.tcl base/settings.tcl > "$fresh/flow/settings.tcl" || exit 1
if [ "$BASE_RECOVERY" = off ]; then
    printf '%s\n' "" "# Without power recovery." "unset -nocomplain power_recovery_percent" >> "$fresh/flow/settings.tcl"
fi
# The synthesis seed, a file of its own so that only synthesis reruns when it changes.
echo "set synth_seed ${BASE_SEED:-0}" > "$fresh/flow/synth_seed.tcl" || exit 1
# The clock reports and the floorplan check read the base's settings too.
for script in flow/*.tcl scripts/clock_report.tcl scripts/insertion_delay.tcl scripts/check_floorplan.tcl; do
    name=$(basename "$script")
    [ "$name" = settings.tcl ] && continue
    sed "s|^source flow/settings.tcl\$|source $build/flow/settings.tcl|" "$script" > "$fresh/flow/$name" || exit 1
    for hook in base/flow/${name%.tcl}.before_*.tcl; do
        [ -e "$hook" ] || continue
        section=$(basename "$hook" .tcl | sed 's/^.*\.before_//' | tr _ ' ')
        count=$(grep -c "^# $section\$" "$fresh/flow/$name")
        [ "$count" -eq 1 ] || { echo "sources: $hook needs one '# $section' in $script, found $count"; exit 1; }
        awk -v marker="# $section" -v hook="$hook" '
            $0 == marker { while ((getline line < hook) > 0) print line; print "" }
            { print }' "$fresh/flow/$name" > "$fresh/flow/$name.new" && mv "$fresh/flow/$name.new" "$fresh/flow/$name" || exit 1
        echo "sources: $hook into $name"
    done
done
for hook in base/flow/*.tcl; do
    [ -e "$hook" ] || continue
    stage=$(basename "$hook" | sed 's/\.before_.*//')
    [ -e "flow/$stage.tcl" ] || [ -e "scripts/$stage.tcl" ] || { echo "sources: $hook names no script of flow/ or scripts/"; exit 1; }
done

# RTL
for file in $(cat rtl/lsu.f); do
    cp "$file" "$fresh/rtl/" || exit 1
done
sed "s|^rtl/|$build/rtl/|" rtl/lsu.f > "$fresh/rtl/lsu.f" || exit 1
for patch in ${BASE_PATCHES:-fix/rtl/lsu.patch $(ls base/rtl/*.patch 2>/dev/null | sort)}; do
    patch --quiet --batch --no-backup-if-mismatch -d "$fresh/rtl" -p1 < "$patch" \
        || { echo "sources: $patch does not apply"; exit 1; }
    echo "sources: applied $patch"
done

# UPDATE
for folder in flow rtl; do
    mkdir -p "$build/$folder"
    for file in "$fresh/$folder"/*; do
        target=$build/$folder/$(basename "$file")
        cmp -s "$file" "$target" || cp "$file" "$target" || exit 1
    done
    for file in "$build/$folder"/*; do
        [ -e "$fresh/$folder/$(basename "$file")" ] || rm -f "$file"
    done
done
rm -rf "$fresh"
