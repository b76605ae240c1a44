set ::env(FLOW_CORNERS) slow
source flow/setup.tcl
read_db $::env(ECO_START)
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set out $::env(FLOW_OUT)

# the registers that ended late in release 1.0
set late_registers [get_cells {u_core.u_tx_toh.image_q[*]$_DFF_P_}]
if {[llength $late_registers] != 32} {
    error "expected the 32 image_q registers of u_tx_toh, found [llength $late_registers]"
}

proc report_late {label} {
    set arrivals {}
    foreach register $::late_registers {
        lappend arrivals [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]
    }
    puts [format "%s: image_q clock arrival %.3f to %.3f ns" $label \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# extracted wires of the start, read back for timing
extract_parasitics -ext_model_file $rules
write_spef $out/start.spef
read_spef $out/start.spef
report_late before

# the edit
# The branch of u_cg_tx that reaches the 16 late image_q registers runs 1.3 mm south from the gate and ends
# in three leaf buffers after two sg13g2_buf_2 stages on 130 and 190 um of wire (0.16 and 0.23 ns at the
# slow corner) and an sg13g2_buf_8 (0.18 ns). The rows around those buffers hold no free site, so a larger
# cell has no room. The leaf buffers are taken onto the net of the first sg13g2_buf_2 instead, which drives
# that branch alone, and the two stages after it are removed. No other sink of the tree sees a change.
set source_net clknet_10_0_0__3805_
set old_net clknet_12_0__f__3805_
set leaf_buffers {clkbuf_leaf_8__3805_ clkbuf_leaf_9__3805_ clkbuf_leaf_10__3805_}
set removed_buffers {clkbuf_12_0__f__3805_ clkbuf_11_0_0__3805_}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set net [$block findNet $source_net]
if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    error "$source_net is not the two-pin net of the start database"
}
foreach name $leaf_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "$name is not a buffer of the start database"
    }
    set input [$inst findITerm A]
    if {[[$input getNet] getName] ne $old_net} {
        error "$name is not driven from $old_net"
    }
    $input disconnect
    $input connect $net
    puts "moved the input of $name to $source_net"
}
foreach name $removed_buffers {
    set inst [$block findInst $name]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            error "$name still drives [[$iterm getInst] getName]"
        }
    }
    puts "removed $name and its net [$output getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# fill of the cleared sites
filler_placement -prefix ECO1_FILLER_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# new wiring of the net that now reaches the leaf buffers
set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# extracted wires of the result
extract_parasitics -ext_model_file $rules
write_spef $out/pji_chip.spef
read_spef $out/pji_chip.spef
report_late after
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

write_db $out/pji_chip.odb
write_def $out/pji_chip.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2} $out/pji_chip.v
