#!/bin/bash
set -uo pipefail
work=$1
chip_def=$2
python=${3:-python3}
mkdir -p "$work"
passed=0
failed=0

run_stage() {
    local name=$1 def=$2 until=$3
    "$python" flow/gds.py --def "$def" --out "$work/$name.gds" --work "$work/$name" --until "$until" > "$work/$name.log" 2>&1
}

expect_pass() {
    local name=$1 def=$2 until=$3
    run_stage "$name" "$def" "$until"
    local status=$?
    if [ $status -eq 0 ]; then
        echo "pass: $name runs through $until"
        passed=$((passed + 1))
    else
        echo "FAIL: $name, exit $status; see $work/$name.log"
        failed=$((failed + 1))
    fi
}

expect_failure() {
    local name=$1 def=$2 until=$3 pattern=$4
    run_stage "$name" "$def" "$until"
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
        echo "pass: $name stops the stage ($(grep -m1 "$pattern" "$work/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL: $name, exit $status, no line '$pattern' in $work/$name.log"
        failed=$((failed + 1))
    fi
}

# two cells joined on Metal2 through two Via1 of the technology LEF
expect_pass small tests/cases/gds_case.def merge

# a memory size that the kit does not ship
sed 's/ sg13g2_buf_1 / RM_IHPSG13_1P_512x48_c2_bm_bist /' tests/cases/gds_case.def > "$work/no_layout.def"
expect_failure no_layout "$work/no_layout.def" merge "ERROR: no GDS holds a layout of 1 masters of the DEF: RM_IHPSG13_1P_512x48_c2_bm_bist"

# vias that no LEF or VIAS section defines, which the reader skips with a warning, as it does when the technology LEF is not found
sed 's/Via1_XY/Via1_lost/' tests/cases/gds_case.def > "$work/lost_vias.def"
expect_failure lost_vias "$work/lost_vias.def" merge "ERROR: vias of the DEF are missing from the layout.*Via1_lost (0 of 2)"

# the whole chip up to the seal ring, then with the bond pad of rx_data[0] moved 30 um towards the die edge
expect_pass chip "$chip_def" seal
awk '$2 == "IO_BOND_pad_rx_data_0" { for (at = 1; at <= NF; at++) if ($at == "(") { $(at + 1) -= 30000; break } } { print }' \
    "$chip_def" > "$work/pad_outside.def"
expect_failure pad_outside "$work/pad_outside.def" seal "ERROR: a bond pad (bondpad_70x70 at (40,"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
