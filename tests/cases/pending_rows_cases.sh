#!/bin/bash
# an own check that fails without a row, a row left on a passing check, a row naming no check, and a
# results file that can't be read must each fail; a failure named by its row passes
set -u
work=$1
mkdir -p $work
status=0

expect() {
    local want=$1 name=$2
    python3 scripts/pending_rows.py $work/results $work/pending > $work/$name.log 2>&1
    local got=$?
    if { [ $want = pass ] && [ $got -ne 0 ]; } || { [ $want = fail ] && [ $got -eq 0 ]; }; then
        echo "pending rows case $name: expected $want, exit $got"
        status=1
    else
        echo "pending rows case $name: $want as expected"
    fi
}

printf 'check-power 2\ncheck-tm2 0\n' > $work/results
printf 'check-power  42.4%% of full load in STS-12\n' > $work/pending
expect pass named
: > $work/pending
expect fail unnamed
printf 'check-power  42.4%%\ncheck-tm2  passed long ago\n' > $work/pending
expect fail stale
printf 'check-power  42.4%%\ncheck-scan  no such check\n' > $work/pending
expect fail unknown
printf 'check-power  42.4%%\n' > $work/pending
printf 'check-power failed\n' > $work/results
expect fail unparsed
exit $status
