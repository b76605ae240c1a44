#!/bin/bash
# the power check must fail on a ratio limit or a ceiling set too tight, on an activity file that names only a few ports and on a
# missing one; arguments: the log folder, the makefile, the netlist and the thread count
set -uo pipefail
logs=$1
makefile=$2
netlist=$3
threads=${4:-3}
mkdir -p "$logs"
passed=0
failed=0

verdict() {
    local name=$1 status=$2 pattern=$3
    if [ "$status" -ne 0 ] && grep -q "$pattern" "$logs/$name.log"; then
        echo "pass: $name fails the check ($(grep -m1 "$pattern" "$logs/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL: $name, exit $status, no line '$pattern' in $logs/$name.log"
        failed=$((failed + 1))
    fi
}

workload_power() {
    local name=$1 activity=$2
    POWER_NETLIST=$netlist POWER_SPEF= POWER_SDC=constraints/pji_chip_func.sdc POWER_ACTIVITY=$activity \
        POWER_SCOPE=power_tb/bench/dut POWER_OUT=$logs POWER_MIN_ANNOTATED=0.99 \
        POWER_WINDOW_FROM_NS=0 POWER_WINDOW_TO_NS=250000 \
        sta -no_splash -threads "$threads" -exit scripts/workload_power.tcl > "$logs/$name.log" 2>&1
}

# idle held to 5% of full load
make --no-print-directory -f "$makefile" check-power NETLIST="$netlist" POWER_IDLE_LIMIT=0.05 > "$logs/tight_limit.log" 2>&1
verdict tight_limit $? "^FAIL: idle/workload standard-cell power"

# full load held to 50 mW, and STS-12 to 10 mW
make --no-print-directory -f "$makefile" check-power NETLIST="$netlist" POWER_FULL_MAX_MW=50 > "$logs/full_ceiling.log" 2>&1
verdict full_ceiling $? "^FAIL: workload standard-cell power"
make --no-print-directory -f "$makefile" check-power NETLIST="$netlist" POWER_STS12_MAX_MW=10 > "$logs/sts12_ceiling.log" 2>&1
verdict sts12_ceiling $? "^FAIL: sts12 standard-cell power"

# four clock and reset ports of the chip, none of its internal nets
workload_power ports_only tests/cases/power_ports_only.saif
verdict ports_only $? "^POWER FAIL: the activity annotates 0.0% of the pins"

workload_power missing_activity "$logs/missing.saif"
verdict missing_activity $? "^POWER FAIL: $logs/missing.saif is missing"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
