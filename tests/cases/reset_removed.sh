#!/bin/sh
# Copy of the RTL in which the AR skid flag loses its reset: reset_removed.sh FOLDER
folder=${1:?usage: reset_removed.sh FOLDER}
mkdir -p "$folder/rtl" || exit 1
rm -f "$folder/rtl/"*.v "$folder/lsu.f"
for file in $(cat rtl/lsu.f); do
    cp "$file" "$folder/rtl/" || exit 1
    echo "$folder/rtl/$(basename "$file")" >> "$folder/lsu.f"
done

# The flag is cleared once in the reset branch, right after axi_arvalid, and once more for a normal edge.
sed -i '/^ *axi_arvalid *<= 1'"'"'b0;$/{n;/^ *ar_skid_valid *<= 1'"'"'b0;$/d}' "$folder/rtl/lsu_axi_port.v"
if cmp -s rtl/lsu_axi_port.v "$folder/rtl/lsu_axi_port.v"; then
    echo "reset_removed.sh: the reset of ar_skid_valid was not found" >&2
    exit 1
fi
