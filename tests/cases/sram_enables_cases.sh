#!/bin/bash
# the memory enable check must fail on memories enabled where the specification forbids it and on a run cut
# short before its window closed; argument: the log folder
set -uo pipefail
logs=$1
mkdir -p "$logs"
passed=0
failed=0

expect_failure() {
    local name=$1 expected_status=$2 idle=$3 sts12=$4
    shift 4
    python3 scripts/sram_enables.py tests/cases/sram_enables_netlist.v --workload tests/cases/sram_enables_workload.log \
        --idle "tests/cases/$idle.log" --sts12 "tests/cases/$sts12.log" > "$logs/$name.log" 2>&1
    local status=$?
    local pattern
    for pattern in "$@"; do
        if [ $status -ne "$expected_status" ] || ! grep -q "$pattern" "$logs/$name.log"; then
            echo "FAIL: $name, exit $status, no line '$pattern' in $logs/$name.log"
            failed=$((failed + 1))
            return
        fi
    done
    echo "pass: $name fails the check ($(grep -m1 "$1" "$logs/$name.log"))"
    passed=$((passed + 1))
}

# an elastic store read at idle, and lane 1's store written in STS-12
expect_failure forbidden_enables 1 sram_enables_idle_store_read sram_enables_sts12_lane1_write \
    "^violation: test=idle: u_es2 port B enabled in 40 cycles" "^violation: test=sts12: u_es1 port A enabled in 1200 cycles since reset"

# an idle run that ended before its window closed
expect_failure cut_short 2 sram_enables_idle_cut sram_enables_sts12_lane1_write \
    "^SRAM ENABLES FAIL: tests/cases/sram_enables_idle_cut.log: the run did not close its window"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
