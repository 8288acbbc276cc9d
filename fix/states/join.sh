#!/bin/sh
# Joins state files of fix/cut_check.py --state into one: join.sh OUT FILE...
# Every file must name the same registers, inputs and macro outputs on its first line; the states follow in the order
# of the files given.
out=$1
shift
[ -n "$out" ] && [ $# -gt 0 ] || { echo "usage: join.sh OUT FILE..."; exit 1; }
head -1 "$1" > "$out.new" || exit 1
for file in "$@"; do
    [ "$(head -1 "$file" | md5sum)" = "$(head -1 "$out.new" | md5sum)" ] || { echo "join: $file names other points"; rm -f "$out.new"; exit 1; }
    tail -n +2 "$file" >> "$out.new"
done
mv "$out.new" "$out"
