#!/bin/bash
# the clock check must fail on a layout without clock trees, on limits tighter than the trees, on a clock
# whose pad reaches nothing, on a clock gate or a register cut from its tree and on a layout that is not there;
# arguments: the log folder, the thread count, the placed DEF, the DEF after clock-tree synthesis, the SDC,
# with CLOCK_SKEW_LIMIT and PORT_SKEW_LIMIT in the environment
set -uo pipefail
folder=$1
threads=$2
placed=$3
trees=$4
sdc=$5
mkdir -p "$folder"
passed=0
failed=0

expect_failure() {
    local name=$1 def=$2 pattern=$3
    shift 3
    env "$@" FLOW_DEF="$def" FLOW_SDC="$sdc" FLOW_SPEF= openroad -exit -no_splash -threads "$threads" \
        scripts/clock_report.tcl > "$folder/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$folder/$name.log"; then
        echo "pass: $name fails the check ($(grep -m1 "$pattern" "$folder/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL: $name, exit $status, no line '$pattern' in $folder/$name.log"
        failed=$((failed + 1))
    fi
}

# clocks still ideal before the tree is built
expect_failure no_tree "$placed" "^FAIL: core_clk has a clock tree ([0-9]* buffers"

# limits of 10 ps, which no tree of this size meets
expect_failure tight_skew "$trees" "^FAIL: core_clk register skew" CLOCK_SKEW_LIMIT=0.01
expect_failure tight_port_skew "$trees" "^FAIL: rx_data register skew" PORT_SKEW_LIMIT=0.01

# the rx_clk pad cut from its tree
sed 's/ ( pad_rx_clk p2c )//' "$trees" > "$folder/cut_rx_clk.def"
expect_failure cut_rx_clk "$folder/cut_rx_clk.def" "^FAIL: rx_clk has sinks"

# a clock gate and a register whose clock pins were left off their nets
sed 's/ ( u_core\.u_cg_cap\.u_cell CLK )//' "$trees" > "$folder/cut_gate.def"
expect_failure cut_gate "$folder/cut_gate.def" "^FAIL: [0-9]* of [0-9]* clock gates on a clock tree, not u_core.u_cg_cap.u_cell"
sed 's/ ( u_core\.u_los_detect\.los\$_DFFE_PN0P_ CLK )//' "$trees" > "$folder/cut_register.def"
expect_failure cut_register "$folder/cut_register.def" \
    "^FAIL: [0-9]* of [0-9]* register clock pins on a clock tree, not u_core.u_los_detect.los\$_DFFE_PN0P_/CLK"

expect_failure missing "$folder/missing.def" "missing.def does not exist"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
