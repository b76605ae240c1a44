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

# limits that the rounds broke
# Pins of the pads that face the board stand over their library's limits from the start, so only the others
# count. A hold buffer of the first round can drive a long wire past its slew limit, and the round that mends
# it can still be undone for the total slack it costs. Where any is left, the nets are repaired for their
# limits alone and routed again.
proc limit_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && ![string match pad_* $pin]} {
            lappend pins $pin
        }
    }
    close $handle
    return [lsort -unique $pins]
}
set broken [limit_violators $::env(FLOW_OUT)/limits_after.rpt]
puts "eco: [llength $broken] pins of the logic over a limit after the rounds: $broken"
if {[llength $broken]} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT)/limits_drc.rpt
    finish_route
    check_wiring
    extract_parasitics -ext_model_file $rules
    write_spef $::env(FLOW_OUT)/limits.spef
    read_spef $::env(FLOW_OUT)/limits.spef
    set left [limit_violators $::env(FLOW_OUT)/limits_repaired.rpt]
    puts "eco: [llength $left] pins of the logic over a limit after their repair: $left"
}

extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_OUT)/eco.spef
read_spef $::env(FLOW_OUT)/eco.spef
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $::env(FLOW_OUT)/eco.odb
