source flow/setup.tcl
read_db $::env(FLOW_IN)/place.odb
source flow/timing.tcl
source flow/pads.tcl
source flow/trees.tcl
set block [ord::get_db_block]

source flow/test_pins.tcl
source $::env(FLOW_TIMING_AIM)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# the way from the rst_n pad to the bypass muxes
proc fanin_nets {net} {
    set nets {}
    set stack [list $net]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$current in $nets} continue
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isPad] || [$master isBlock] || [$inst findITerm CLK] ne "NULL"} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
    return $nets
}

# reset, scan_en and test_mode trees
set index 0
set reset_nets {}
set scan_enable [[[$block findInst [port_pad scan_en]] findITerm p2c] getNet]
foreach net [tree_nets] {
    build_tree $net tree$index
    if {$net ne $scan_enable} {
        lappend reset_nets $net
        set upper "^tree${index}n?_l\[1-9\]_\\d+_net\$"
        foreach tree_net [$block getNets] {
            if {[regexp $upper [$tree_net getName]]} {
                lappend reset_nets $tree_net
            }
        }
    }
    incr index
}
global_connect
detailed_placement

# resets on the thick layers
# In shift mode rst_n has 8 ns from the north pad to registers up to 4.4 mm away, through the synchronizers
# mid-die. Metal4 and Metal5 have a third of the resistance of Metal2, so the pad's way to the bypass muxes
# and the upper levels of the reset trees are kept there.
foreach inst [$block getInsts] {
    if {[string match u_core.u_reset_ctrl.u_rst_*.u_bypass [$inst getName]]} {
        set reset_nets [concat $reset_nets [fanin_nets [[$inst findITerm A1] getNet]]]
    }
}
set reset_nets [lsort -unique $reset_nets]
set_net_routing -layers Metal4-Metal5 [lmap net $reset_nets {$net getName}]
puts "reset nets on Metal4-Metal5: [llength $reset_nets]"

source flow/clock_gates.tcl

# The tree builder moves clock gates towards balance points of its own. In the layout of release 1.4 it took
# u_cg_tx and the transmit lane gates up to 700 um from their subtrees, and core_clk read 0.416 ns of skew
# here. That layout puts each gate below a root gate at the centre of its own loads and keeps every
# core-level gate where it stands.
if {$::env(FLOW_GATES_HELD)} {
    foreach gate $root_gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![core_gate $inst]} continue
            lassign [load_centre [[$inst findITerm GCLK] getNet] $inst] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[core_gate $inst]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# clock trees
# The Liberty fanout limit of 8 binds the leaves. Skew is bounded so that the port registers stay in step
# with their pads, and core_clk within its 0.39 ns once routed, which the check at the end of this stage
# holds.
# Every level, root and leaves included, is built from sg13g2_buf_4 and larger, because a branch of buf_2
# stages on long Metal5 wires came out 0.2 ns later once routed than estimated.
# With these buffers and the slot gates one level below the lane gates, looser bounds left the routed tree
# unbalanced: 0.2 ns read 0.348 ns of skew on global routes and 0.547 ns extracted, where a buf_4 stage on a
# long wire made a branch of u_cg_spi late, and 0.15 ns read 0.402 ns on global routes. Register-pin slew is
# aimed at 0.1 ns, since leaf nets that this stage estimated at 0.09 ns reached sign-off's 0.15 ns limit once
# routed. With both, the tree read 0.280 ns on global routes and 0.344 ns extracted.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.1 -max_sink_slew 0.1 -buf_list $clock_buffers \
    -root_buf $clock_buffers -tree_buf $clock_buffers -sink_clustering_buffer $clock_buffers -no_inverters
set_propagated_clock [all_clocks]

# forwarded transmit clock
# pad_tx_clk is fed from the tree beside the transmit output registers, from the lowest net that no clock
# gate can stop, so that tx_clk leaves the chip free-running and close in step with tx_data.
proc cell_output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

proc forward_tx_clock {} {
    set block [ord::get_db_block]
    set leaves {}
    set points {}
    foreach bterm [$block getBTerms] {
        if {![string match {tx_data\[*} [$bterm getName]]} continue
        set pad_input [[$block findInst [port_pad [$bterm getName]]] findITerm c2p]
        # through the scan-out mux to the register
        set register [[cell_output_of [net_source [$pad_input getNet]]] getInst]
        if {[$register findITerm A0] ne "NULL"} {
            set register [[cell_output_of [net_source [[$register findITerm A0] getNet]]] getInst]
        }
        set clock [$register findITerm CLK]
        if {$clock eq "NULL"} {
            error "[$bterm getName] is not driven by a register"
        }
        dict incr leaves [[$clock getNet] getName]
        lappend points [inst_center $register]
    }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]

    # the nets from the leaf to the pad, and the free-running part: no clock gate on it or above it
    set chain {}
    set net $leaf
    while {1} {
        lappend chain $net
        set inst [[cell_output_of $net] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set path $chain
    foreach net $chain index [lsearch -all $chain *] {
        if {[string match sg13g2_slgcp_* [[[[cell_output_of $net] getInst] getMaster] getName]]} {
            set path [lrange $chain [expr {$index + 1}] end]
        }
    }

    # lowest net of that part with the root's polarity and room for one more load
    set inversions {}
    set count 0
    foreach net [lreverse $path] {
        if {[string match sg13g2_inv_* [[[[cell_output_of $net] getInst] getMaster] getName]]} {
            incr count
        }
        lappend inversions $count
    }
    set inversions [lreverse $inversions]
    set tap_net ""
    foreach net $path inverted $inversions {
        if {$inverted % 2 == 0 && [llength [$net getITerms]] <= 8} {
            set tap_net $net
            break
        }
    }
    if {$tap_net eq ""} {
        error "tx_clk: no free-running net of tx_ref_clk with room for the forwarded clock"
    }

    set pad_input [[$block findInst [port_pad tx_clk]] findITerm c2p]
    $pad_input disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] tx_clk_leaf]
    set output [odb::dbNet_create $block tx_clk_forward]
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $output
    $pad_input connect $output
    lassign [mean_point $points] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "tx_clk: fed from [$tap_net getName], [lsearch $path $tap_net] levels above the free-running end of the tree"
}
forward_tx_clock
global_connect
detailed_placement

# repair after the tree
# Hold into the SRAMs needs 0.1 ns in hand at the fast corner.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $::env(FLOW_OUT)/cts.v

# tree cells and core_clk skew on global routes
# The placement estimate read 1.0's tree at 0.13 ns of skew where the routed layout had 0.41; global routes
# read 0.27 ns, with the same late branch. The routes serve this check alone and are not saved.
global_route
estimate_parasitics -global_routing
source flow/clock_skew.tcl
if {$skew_failures} {
    exit 1
}
