#!/bin/bash
# each damaged copy of the hand-off folder must fail its read-back;
# arguments: the cases folder, the hand-off folder, the make command and the bond pad LEF
set -uo pipefail
work=$1
views=$2
make=$3
pad_lef=$4
passed=0
failed=0

# a case folder holds links to the views, and a damaged file replaces its link
copy_views() {
    local case=$work/$1
    rm -rf "$case"
    mkdir -p "$case/logs"
    for file in "$views"/pji_chip*.* "$views"/MANIFEST; do
        ln "$file" "$case/"
    done
    echo "$case"
}

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
        echo "pass: $name fails the read-back ($(grep -m1 "$pattern" "$work/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL: $name, exit $status, no line '$pattern' in $work/$name.log"
        failed=$((failed + 1))
    fi
}

mkdir -p "$work"
for view in pji_chip.lef pji_chip_slow.lib pji_chip_fast.lib pji_chip_slow.spef pji_chip.gds; do
    if [ ! -f "$views/$view" ]; then
        echo "FAIL: no $views/$view to damage; make handoff first"
        exit 1
    fi
done

# the abstract deleted
case=$(copy_views deleted_lef)
rm "$case/pji_chip.lef"
expect_failure deleted_lef "^FAIL: .*pji_chip.lef is there" $make handoff-check-views HANDOFF_DIR="$case"

# the fast model cut off halfway
case=$(copy_views truncated_liberty)
rm "$case/pji_chip_fast.lib"
head -c $(($(stat -c %s "$views/pji_chip_fast.lib") / 2)) "$views/pji_chip_fast.lib" > "$case/pji_chip_fast.lib"
expect_failure truncated_liberty "^FAIL: read_liberty .*pji_chip_fast.lib" $make handoff-check-views HANDOFF_DIR="$case"

# spi_miso under another name in the slow model
case=$(copy_views renamed_port)
rm "$case/pji_chip_slow.lib"
sed 's/pin("spi_miso")/pin("spi_miso_out")/' "$views/pji_chip_slow.lib" > "$case/pji_chip_slow.lib"
expect_failure renamed_port "^FAIL: slow: every port is a pin of the model (missing: spi_miso)" \
    $make handoff-check-views HANDOFF_DIR="$case"

# the slow model standing in for the fast one, as a session with both corners loaded can write it
case=$(copy_views slow_as_fast)
rm "$case/pji_chip_fast.lib"
sed 's/^library (pji_chip_slow)/library (pji_chip_fast)/' "$views/pji_chip_slow.lib" > "$case/pji_chip_fast.lib"
expect_failure slow_as_fast "^FAIL: fast: nominal voltage 1.08 V" $make handoff-check-views HANDOFF_DIR="$case"

# IOVDD at the core voltage in the slow model, as the writer gives it
case=$(copy_views iovdd_core_voltage)
rm "$case/pji_chip_slow.lib"
sed -E 's/^( *voltage_map *\( *"IOVDD" *, *)[0-9.]+/\11.08/' "$views/pji_chip_slow.lib" > "$case/pji_chip_slow.lib"
expect_failure iovdd_core_voltage "^FAIL: slow: IOVDD at 1.08 V in the voltage map" \
    $make handoff-check-views HANDOFF_DIR="$case"

# IOVDD left out of the fast model's voltage map
case=$(copy_views iovdd_unmapped)
rm "$case/pji_chip_fast.lib"
grep -v '^ *voltage_map *( *"IOVDD"' "$views/pji_chip_fast.lib" > "$case/pji_chip_fast.lib"
expect_failure iovdd_unmapped "^FAIL: fast: IOVDD (IOVDD) is in the voltage map" \
    $make handoff-check-views HANDOFF_DIR="$case"

# the slow model's core_clk minimum period as the writer gives it, at the largest clock transition of its tables
case=$(copy_views period_over_clock)
rm "$case/pji_chip_slow.lib"
awk '/^ *pin *\(/ { clock = /pin *\( *"core_clk" *\)/ }
     clock && /timing_type *: *minimum_period/ { period = 2 }
     period && /values *\(/ { sub(/values *\( *"[^"]*"/, "values(\"9.09837\""); period-- }
     { print }' "$views/pji_chip_slow.lib" > "$case/pji_chip_slow.lib"
expect_failure period_over_clock "^FAIL: slow: core_clk minimum period 9.09837 ns within its period of 8.695 ns" \
    $make handoff-check-views HANDOFF_DIR="$case"

# a hold arc on rst_n in the slow model, in place of its setup arc to core_clk; the constraints time no hold there
case=$(copy_views reset_hold_arc)
rm "$case/pji_chip_slow.lib"
awk '/^ *pin *\(/ { reset = /pin *\( *"rst_n" *\)/ }
     reset && !done && /timing_type *: *setup_rising/ { sub(/setup_rising/, "hold_rising"); done = 1 }
     { print }' "$views/pji_chip_slow.lib" > "$case/pji_chip_slow.lib"
expect_failure reset_hold_arc "^FAIL: rst_n arcs in the model: hold core_clk, setup rx_clk, setup tx_ref_clk; timed by" \
    $make handoff-check-timing-slow HANDOFF_DIR="$case"

# the slow SPEF cut off halfway
case=$(copy_views truncated_spef)
rm "$case/pji_chip_slow.spef"
head -c $(($(stat -c %s "$views/pji_chip_slow.spef") / 2)) "$views/pji_chip_slow.spef" > "$case/pji_chip_slow.spef"
expect_failure truncated_spef "^FAIL: read_spef" $make handoff-check-timing-slow HANDOFF_DIR="$case"

# the slow SPEF ending cleanly after half of its nets, which the reader takes without a word
case=$(copy_views half_spef)
rm "$case/pji_chip_slow.spef"
nets=$(grep -c '^\*D_NET' "$views/pji_chip_slow.spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' "$views/pji_chip_slow.spef" \
    > "$case/pji_chip_slow.spef"
expect_failure half_spef "^FAIL: every driver and its loads annotated from the SPEF (not: " \
    $make handoff-check-timing-slow HANDOFF_DIR="$case"

# the slow SPEF without the net from spi_miso's pad cell to its port
case=$(copy_views spef_net_removed)
rm "$case/pji_chip_slow.spef"
awk '/^\*D_NET spi_miso / { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' "$views/pji_chip_slow.spef" \
    > "$case/pji_chip_slow.spef"
expect_failure spef_net_removed "^FAIL: every net of the netlist in the SPEF (.*missing: spi_miso)" \
    $make handoff-check-timing-slow HANDOFF_DIR="$case"

# the GDS cut off after its first megabyte
case=$(copy_views truncated_gds)
rm "$case/pji_chip.gds"
head -c 1000000 "$views/pji_chip.gds" > "$case/pji_chip.gds"
expect_failure truncated_gds "^FAIL: KLayout reads" $make handoff-check-gds HANDOFF_DIR="$case"

# pad table and port timing edited by hand
sed -E '0,/^west +1 +rx_data\[0\]/s/^(west +1 +rx_data\[0\] +sg13g2_IOPadIn +)105 /\1106 /' doc/integration.rst \
    > "$work/pad_edited.rst"
expect_failure pad_edited "^FAIL: the pad table in .* differs" \
    $make handoff-check-docs HANDOFF_DIR="$views" INTEGRATION_DOC="$work/pad_edited.rst"
sed -E 's/^(rx_data\[31:0\] +slow +setup to rx_clk +)[0-9.]+/\19.99/' doc/integration.rst > "$work/timing_edited.rst"
expect_failure timing_edited "^FAIL: the port timing table in .* differs" \
    $make handoff-check-docs HANDOFF_DIR="$views" INTEGRATION_DOC="$work/timing_edited.rst"

# a DEF without bond pads
expect_failure no_pads "^FAIL: no bondpad_70x70 in" python3 scripts/pad_table.py tests/cases/gds_case.def --lef "$pad_lef"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
