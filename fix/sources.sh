#!/bin/sh
# The 1.2 RTL of one configuration in its build folder: sources.sh BUILD PATCH...
# The patches are applied in the order given to a copy of the released RTL. A file is rewritten only when its content
# changes, so the stages behind it rerun only on a real change.
build=$1
shift
[ -n "$build" ] && [ $# -gt 0 ] || { echo "usage: sources.sh BUILD PATCH..."; exit 1; }
fresh=$build/rtl.new
rm -rf "$fresh" && mkdir -p "$fresh" || exit 1

for file in $(cat rtl/lsu.f); do
    cp "$file" "$fresh/" || exit 1
done
sed "s|^rtl/|$build/rtl/|" rtl/lsu.f > "$fresh/lsu.f" || exit 1
for patch in "$@"; do
    patch --quiet --batch --no-backup-if-mismatch -d "$fresh" -p1 < "$patch" \
        || { echo "sources: $patch does not apply"; exit 1; }
done

mkdir -p "$build/rtl"
for file in "$fresh"/*; do
    target=$build/rtl/$(basename "$file")
    cmp -s "$file" "$target" || cp "$file" "$target" || exit 1
done
for file in "$build/rtl"/*; do
    [ -e "$fresh/$(basename "$file")" ] || rm -f "$file"
done
rm -rf "$fresh"
