#!/bin/bash
# the TM2.bR check must fail on wide TopMetal2 lines that run too close and pass those that keep the rule;
# arguments: the folder for the drawn cases and logs, the Python that has the klayout module, and a DEF
# with the power grid
set -uo pipefail
folder=$1
python=$2
grid=$3
passed=0
failed=0

if ! "$python" tests/cases/tm2_lines.py "$folder"; then
    echo "FAIL: the cases could not be drawn"
    exit 1
fi

expect() {
    local name=$1 expected_status=$2 pattern=$3
    local log=$folder/${name%.*}.log
    "$python" scripts/tm2_spacing.py "$folder/$name" > "$log" 2>&1
    local status=$?
    if [ $status -eq "$expected_status" ] && grep -q "$pattern" "$log"; then
        echo "pass: $name exits $status ($(grep -m1 "$pattern" "$log"))"
        passed=$((passed + 1))
    else
        echo "FAIL: $name, exit $status, expected $expected_status and a line '$pattern' in $log"
        failed=$((failed + 1))
    fi
}

expect tm2_close.gds 1 "^FAIL: 1 TM2.bR violations"
expect tm2_narrow_beside_wide.gds 1 "^FAIL: 1 TM2.bR violations"
expect tm2_notch.gds 1 "^FAIL: 1 TM2.bR violations"
expect tm2_spaced.gds 0 "^closest spacing .*: 5.000 um"
expect tm2_short_run.gds 0 "^pass: 0 TM2.bR violations"
expect tm2_narrow.gds 0 "^pass: 0 TM2.bR violations"

# a second 8 um TopMetal2 strap 3 um above the first one of the grid
awk '!done && / TopMetal2 8000 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)$/ {
    print
    y = $9
    copy = $0
    gsub(" " y " ", " " (y + 11000) " ", copy)
    print copy
    done = 1
    next
} { print }' "$grid" > "$folder/close_straps.def"
expect close_straps.def 1 "^FAIL: [1-9][0-9]* TM2.bR violations"

# a layout that is not there cannot be checked
"$python" scripts/tm2_spacing.py "$folder/missing.gds" > "$folder/missing.log" 2>&1
status=$?
if [ $status -eq 2 ] && grep -q "^ERROR: .*missing.gds: no such file" "$folder/missing.log"; then
    echo "pass: missing exits 2 ($(grep -m1 '^ERROR' "$folder/missing.log"))"
    passed=$((passed + 1))
else
    echo "FAIL: missing, exit $status, expected 2 and an error in $folder/missing.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
