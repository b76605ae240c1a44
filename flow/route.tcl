source flow/setup.tcl
read_db $::env(FLOW_IN)/shift_repair.odb
source flow/timing.tcl
source flow/test_pins.tcl
source $::env(FLOW_TIMING_AIM)
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route and repair on its wires
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $::env(FLOW_OUT)/groute.odb

# detailed route
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -verbose 1
finish_route
check_wiring

write_db $::env(FLOW_OUT)/route.odb
