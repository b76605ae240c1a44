source flow/setup.tcl
read_db $::env(FLOW_IN)/route.odb
source flow/timing.tcl
source flow/test_pins.tcl
source $::env(FLOW_TIMING_AIM)
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules

# timing on extracted wires, before the repair
# The timer sees an extraction only once its SPEF is read back, so slack is read after read_spef.
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_OUT)/before.spef
read_spef $::env(FLOW_OUT)/before.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits_before.rpt

# last violations
# Each round repairs on extracted wires, reroutes only what it touched and keeps a round only if it gains.
# Fillers and fill come later, so a small share of the period is kept for them. Two rounds, because the
# third, which changes a few cells at a time, stopped the router with an internal error.
repair_routed_timing -rounds 2 -setup_margin 0.02 -hold_margin 0.08 -fill_share 0.002 \
    -extract_args [list -ext_model_file $rules]
finish_route
check_wiring

extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_OUT)/eco.spef
read_spef $::env(FLOW_OUT)/eco.spef
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $::env(FLOW_OUT)/eco.odb
