#!/bin/bash
# the power report must fail on a missing run, a missing cell list and a missing SPEF, on lines that can't be
# read, on cell lists that differ between runs, on a clock net rooted at a cell that is not a clock gate and on
# cells that don't sum to the run's figures, and the per-instance power on a missing SPEF and on a clock port
# without its pad; the copy of the real runs must pass
# arguments: the case folder, the power build folder with its three runs, the netlist and the SPEF
set -uo pipefail
folder=$1
build=$2
netlist=$3
spef=$4
runs="workload idle sts12"
rm -rf "$folder"
mkdir -p "$folder"
passed=0
failed=0

for run in $runs; do
    for file in figures.txt instances.txt; do
        if [ ! -s "$build/$run/$file" ]; then
            echo "FAIL: $build/$run/$file is missing, run make power-report first"
            exit 1
        fi
    done
done

# a case starts as links to the real runs, and a changed file replaces its link
new_case() {
    local name=$1
    for run in $runs; do
        mkdir -p "$folder/$name/$run"
        ln -s "$(realpath "$build/$run/figures.txt")" "$folder/$name/$run/figures.txt"
        ln -s "$(realpath "$build/$run/instances.txt")" "$folder/$name/$run/instances.txt"
    done
}

change() {
    local name=$1 run=$2 file=$3 script=$4
    awk "$script" "$build/$run/$file" > "$folder/$name/$run/$file.new"
    rm "$folder/$name/$run/$file"
    mv "$folder/$name/$run/$file.new" "$folder/$name/$run/$file"
}

report() {
    local name=$1 spef_file=${2:-$spef}
    tclsh scripts/power_report.tcl "$folder/$name" "$netlist" "$spef_file" > "$folder/$name.log" 2>&1
}

expect_failure() {
    local name=$1 status=$2 pattern=$3
    if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$folder/$name.log"; then
        echo "pass: $name fails the report ($(grep -m1 -- "$pattern" "$folder/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL: $name, exit $status, no line '$pattern' in $folder/$name.log"
        failed=$((failed + 1))
    fi
}

# the real runs, unchanged
new_case unchanged
report unchanged
status=$?
if [ $status -eq 0 ] && grep -q "^POWER REPORT PASS" "$folder/unchanged.log"; then
    echo "pass: unchanged passes the report"
    passed=$((passed + 1))
else
    echo "FAIL: unchanged, exit $status, see $folder/unchanged.log"
    failed=$((failed + 1))
fi

# idle never run
new_case missing_run
rm -r "$folder/missing_run/idle"
report missing_run
expect_failure missing_run $? "^POWER REPORT FAIL: .*/missing_run/idle/figures.txt is missing"

# figures without the cells
new_case missing_cells
rm "$folder/missing_cells/sts12/instances.txt"
report missing_cells
expect_failure missing_cells $? "^POWER REPORT FAIL: .*/missing_cells/sts12/instances.txt is missing"

new_case missing_spef
report missing_spef "$folder/missing.spef"
expect_failure missing_spef $? "^POWER REPORT FAIL: $folder/missing.spef is missing"

# a cell line cut short, as by a full disk
new_case short_line
change short_line sts12 instances.txt 'NR == 5000 {$8 = ""; sub(/ $/, "")} {print}'
report short_line
expect_failure short_line $? "^POWER REPORT FAIL: .*/short_line/sts12/instances.txt line 5000 can't be parsed"

# a power figure that is not a number
new_case bad_number
change bad_number idle instances.txt 'NR == 7 {$8 = $8 "W"} {print}'
report bad_number
expect_failure bad_number $? "^POWER REPORT FAIL: .*/bad_number/idle/instances.txt line 7 can't be parsed"

# a figures line with its unit
new_case figures_unit
change figures_unit workload figures.txt '$1 == "standard_cell_w" {$2 = $2 " W"} {print}'
report figures_unit
expect_failure figures_unit $? "^POWER REPORT FAIL: .*/figures_unit/workload/figures.txt line [0-9]* can't be parsed"

# one cell left out of idle
new_case dropped_cell
change dropped_cell idle instances.txt 'NR != 100 {print}'
report dropped_cell
expect_failure dropped_cell $? "^POWER REPORT FAIL: instances differ between runs: [0-9]* cells in workload, [0-9]* in idle"

# one cell renamed in STS-12, as from another netlist
new_case renamed_cell
change renamed_cell sts12 instances.txt 'NR == 100 {$1 = $1 "_other"} {print}'
report renamed_cell
expect_failure renamed_cell $? "^POWER REPORT FAIL: instances differ between runs: .*_other"

# a flop clocked from a logic cell
new_case logic_root
logic=$(awk '$3 == "logic" {print $1; exit}' "$build/workload/instances.txt")
for run in $runs; do
    change logic_root $run instances.txt '$3 == "flop" && !done {$4 = "'"$logic"'"; done = 1} {print}'
done
report logic_root
expect_failure logic_root $? "^POWER REPORT FAIL: .* is clocked from $logic, a logic cell and not a clock gate"

# STS-12 figures 1% above the sum of its cells
new_case figures_off
change figures_off sts12 figures.txt '$1 == "standard_cell_w" {$2 = sprintf("%.9g", $2 * 1.01)} {print}'
report figures_off
expect_failure figures_off $? "^FAIL: sts12 cells sum to"

# the per-instance power, on the STS-12 activity without parasitics
set -- $(sed -n 's/^POWER WINDOW .* from \([0-9.]*\) ns to \([0-9.]*\) ns.*/\1 \2/p' "$build/sts12/sim.log")
window_from=${1:-0}
window_to=${2:-0}
workload_power() {
    local name=$1 netlist_file=$2 spef_file=$3
    mkdir -p "$folder/$name"
    POWER_NETLIST=$netlist_file POWER_SPEF=$spef_file POWER_SDC=constraints/pji_chip_func.sdc \
        POWER_ACTIVITY=$build/sts12/activity.saif POWER_SCOPE=power_tb/bench/dut POWER_OUT=$folder/$name \
        POWER_MIN_ANNOTATED=0.99 POWER_WINDOW_FROM_NS=$window_from POWER_WINDOW_TO_NS=$window_to \
        sta -no_splash -threads 1 -exit scripts/workload_power.tcl > "$folder/$name.log" 2>&1
}

workload_power power_missing_spef "$netlist" "$folder/missing.spef"
expect_failure power_missing_spef $? "^POWER FAIL: $folder/missing.spef is missing"

# the core_clk pad left off its port, so that no clock net starts there
sed 's/\.pad(core_clk)/.pad()/' "$netlist" > "$folder/cut_clock_pad.v"
workload_power power_cut_clock_pad "$folder/cut_clock_pad.v" ""
expect_failure power_cut_clock_pad $? "^POWER FAIL: no pad on the clock port core_clk"
rm -f "$folder/cut_clock_pad.v"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
