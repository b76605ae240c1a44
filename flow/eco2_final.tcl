source flow/setup.tcl
read_db $::env(FLOW_IN)/route.odb
source flow/timing.tcl
source $::env(FLOW_TIMING_AIM)
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# fillers in the gaps beside the new cells, without decap cells
# The new fillers take a prefix of their own, because the default names follow the site, and a new filler
# could otherwise take the name of a start filler of another width.
filler_placement -prefix ECO2_FILLER_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# checks of the routed layout
set opens [check_wiring]
detailed_route -check_only -output_drc $out/final_drc.rpt
set handle [open $out/final_drc.rpt]
set report [read $handle]
close $handle
set markers [regexp -all -line {^violation type:} $report]
if {$markers == 0 && [string trim $report] ne ""} {
    error "eco2: unread router report $out/final_drc.rpt"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco2-final: $opens wiring faults, $markers router markers, $antennas antenna violations"

# timing in function at the slow corner, on extracted wires
# The timer sees an extraction only once its SPEF is read back, so slack is read after read_spef.
extract_parasitics -ext_model_file $rules
write_spef $out/pji_chip.spef
read_spef $out/pji_chip.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area

set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
        incr fillers
    } elseif {[$master isCore]} {
        incr cells
    }
}
puts "eco2-final: $cells standard cells without fillers, $fillers fillers"

write_db $out/pji_chip.odb
write_def $out/pji_chip.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2} $out/pji_chip.v
