#!/bin/bash
# Copies the RTL file that a fault script names on its first line, applies the script to the copy and
# writes a file list in which the copy stands for the original. Fails where the script changes nothing.
# usage: apply_fault.sh FAULT.sed FILE_LIST OUT_DIR
set -euo pipefail
fault=$1
list=$2
out=$3

target=$(sed -n '1s/^# \([^:]*\):.*/\1/p' "$fault")
if [ -z "$target" ] || [ ! -f "$target" ]; then
    echo "FAIL: $fault names no RTL file on its first line"
    exit 1
fi
# a patched copy of the RTL lists the file under a folder of its own
source=$target
if ! grep -qx "$target" "$list"; then
    source=$(grep -m1 "/$target\$" "$list" || true)
    if [ -z "$source" ] || [ ! -f "$source" ]; then
        echo "FAIL: $target is not in $list"
        exit 1
    fi
fi

mkdir -p "$out"
copy=$out/$(basename "$target")
sed -f "$fault" "$source" > "$copy"
if cmp -s "$source" "$copy"; then
    echo "FAIL: $fault leaves $source unchanged"
    exit 1
fi
sed "s|^$source\$|$copy|" "$list" > "$out/files.f"
echo "fault $(basename "$fault" .sed): $(diff "$source" "$copy" | grep '^>' | head -1 | sed 's/^> *//')"
