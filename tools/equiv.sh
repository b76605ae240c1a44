#!/bin/bash
# eqcheck in two proofs, in functional mode: the synthesized netlist against the RTL, then the layout netlist
# against the synthesized one, register by register.
# equiv.sh FILE_LIST SYNTH_NETLIST HINTS LAYOUT_NETLIST WORK_DIR
set -euo pipefail
files=$1
synth=$2
hints=$3
layout=$4
work=$5
threads=${THREADS:-8}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
memories="RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
for memory in $memories; do
    libs="$libs $sram/lib/${memory}_slow_1p08V_125C.lib"
done
lib_list=$(printf "'%s', " $libs)
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# pads become wires in every design, since eqcheck compares them only at their pins
gatesyn ref --top pji_chip $lib_args --threads "$threads" -o "$work/ref_pads.v" \
    --findings "$work/in/findings.txt" $(cat "$files") > "$work/ref.log" 2>&1
mv "$work/ref_pads.v.boxes" "$work/in/ref.v.boxes"
tools/pads_as_wires.py "$work/ref_pads.v" "$work/in/ref.v"
tools/pads_as_wires.py "$synth" "$work/in/synth.v"
tools/pads_as_wires.py "$layout" "$work/in/layout.v"
cp -r "$hints" "$work/in/hints"
for stage in "$work"/in/hints/*.v; do
    tools/pads_as_wires.py "$stage" "$stage.new"
    mv "$stage.new" "$stage"
done

# the reference holds x where the RTL reads past an array's end, which any value may take
cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'pji_chip'
verilog_design2_top: 'pji_chip'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'rx_clk', 'tx_ref_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: 900
report_json: 'rtl.json'
log_file: 'rtl.log'
JOB

# layout keeps every register, so the second proof pairs them
cat > "$work/layout.yaml" <<JOB
input_paths: ['in/synth.v', 'in/layout.v']
verilog_design1_top: 'pji_chip'
verilog_design2_top: 'pji_chip'
liberty_files: [${lib_list%, }]
clock: ['core_clk', 'rx_clk', 'tx_ref_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: 600
report_json: 'layout.json'
log_file: 'layout.log'
JOB

cd "$work"
eqcheck --config rtl.yaml > rtl.out 2>&1 || { tail -5 rtl.out; exit 1; }
grep -m1 "Verdict" rtl.out
# a proof that ends in a difference says so in the project's words, so that a bad input can be told from a crash
eqcheck --config layout.yaml > layout.out 2>&1 || {
    tail -5 layout.out
    if grep -q "NOT-EQUIVALENT" layout.out; then echo "equivalence: the layout netlist differs from the synthesized one"; fi
    exit 1
}
grep -m1 "Verdict" layout.out
