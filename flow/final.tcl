source flow/setup.tcl
read_db $::env(FLOW_IN)/eco.odb
source flow/timing.tcl
source $::env(FLOW_TIMING_AIM)
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# fillers, without decap cells
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# checks of the routed layout
set opens [check_wiring]
set markers [detailed_route -check_only -output_drc $::env(FLOW_OUT)/final_drc.rpt]
puts "final: $opens wiring faults"

# timing in function, on extracted wires
# The timer sees an extraction only once its SPEF is read back, so slack is read after read_spef.
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_OUT)/pji_chip.spef
read_spef $::env(FLOW_OUT)/pji_chip.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt
report_design_area

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
        incr cells
    }
}
puts "final: $cells standard cells without fillers"

write_db $::env(FLOW_OUT)/pji_chip.odb
write_def $::env(FLOW_OUT)/pji_chip.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2} $::env(FLOW_OUT)/pji_chip.v
