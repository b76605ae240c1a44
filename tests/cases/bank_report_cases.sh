#!/bin/sh
# a run missing, a line of instances.txt that can't be parsed and a waveform line that can't be parsed, each
# of which must fail
if [ $# -ne 2 ]; then
    echo "usage: bank_report_cases.sh WORK POWER_BUILD"
    exit 2
fi
work=$1
build=$2
rm -rf "$work"
mkdir -p "$work"
failed=0

expect_fail() {
    name=$1
    message=$2
    shift 2
    if python3 scripts/bank_report.py "$@" "$work/$name.rst" > "$work/$name.log" 2>&1; then
        echo "CASE FAIL: $name passed"
        failed=1
    elif grep -q "^BANK REPORT FAIL: .*$message" "$work/$name.log"; then
        echo "case $name: $(grep '^BANK REPORT FAIL' "$work/$name.log")"
    else
        echo "CASE FAIL: $name ended without the message '$message'"
        tail -n 5 "$work/$name.log"
        failed=1
    fi
}

# idle missing
mkdir -p "$work/missing/workload" "$work/missing/sts12"
ln -s "$(realpath "$build/workload/instances.txt")" "$work/missing/workload/instances.txt"
ln -s "$(realpath "$build/sts12/instances.txt")" "$work/missing/sts12/instances.txt"
expect_fail missing "idle/instances.txt can't be read" "$work/missing"

# a flop line with a power figure that is not a number
for run in workload idle sts12; do
    mkdir -p "$work/unparsed/$run"
    cp "$build/$run/instances.txt" "$work/unparsed/$run/instances.txt"
done
sed -i '0,/ flop /s/\( flop [^ ]*\) [^ ]*/\1 high/' "$work/unparsed/sts12/instances.txt"
expect_fail unparsed "line [0-9]* can't be parsed" "$work/unparsed"

# a value change that is neither a scalar nor a vector
expect_fail waveform "bank_report_unparsed.vcd line 20 can't be parsed" "$build" --activity tests/cases/bank_report_unparsed.vcd

[ $failed -eq 0 ] && echo "BANK REPORT CASES PASS"
exit $failed
