source flow/setup.tcl
read_db $::env(FLOW_IN)/cts.odb
source flow/timing.tcl
source $::env(FLOW_TIMING_AIM)
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# repair under the shift constraints
# In shift every clock pad has one 50 ns waveform, so the domains' trees, whose insertion differs by up to
# 1.5 ns, meet on crossings and scan inputs that the function never times for hold.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1

# the hold cells stay through the later repairs, which time the function alone and would take them out
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "shift repair: $kept hold cells kept from later repairs"
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(FLOW_OUT)/hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $::env(FLOW_OUT)/shift_repair.odb
write_def $::env(FLOW_OUT)/shift_repair.def
