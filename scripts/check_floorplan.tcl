# floorplan and scan targets on a placed design: FLOW_DEF (the layout), FLOW_NETLIST (the synthesized netlist)
source flow/setup.tcl
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc verdict {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# starting utilization, from the cells of the synthesized netlist
set target_utilization 52.0
set tolerance 2.0
set netlist_area 0.0
set handle [open $::env(FLOW_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\($} $line -> cell_name]} {
        set master [[ord::get_db] findMaster $cell_name]
        if {$master ne "NULL" && ([$master isCore] || [$master isBlock])} {
            set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
}
close $handle
set utilization [expr {100.0 * $netlist_area / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $tolerance}] \
    [format "starting utilization %.1f%% (%.0f um2 of cells and macros in a core of %.0f um2), target %.0f +- %.0f" \
        $utilization $netlist_area $core_area $target_utilization $tolerance]

# macros: order from the south edge, orientation, and channels that run the full core height
set channel 45.0
set halo 4.0
set planned {
    u_core.u_cnt.u_store.u_mem MX
    u_core.u_seq.u_table.u_mem R0
    u_core.u_tx_toh.u_replace.u_mem MX
    u_core.u_lane0.u_es.u_mem MX
    u_core.u_lane1.u_es.u_mem R0
    u_core.u_lane2.u_es.u_mem MX
    u_core.u_lane3.u_es.u_mem R0
    u_core.u_rx_toh.u_capture.u_mem MX
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == [llength $planned] / 2}] "[llength $macros] macros, [expr {[llength $planned] / 2}] planned"

set previous_bottom -1.0
foreach {name orient} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict 0 "macro $name is missing"
        continue
    }
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $core_left}]
    set right [expr {$core_right - [microns [$box xMax]]}]
    set bottom [microns [$box yMin]]
    verdict [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient], planned $orient"
    verdict [expr {$bottom > $previous_bottom}] [format "%s stands at %.2f um, above the macro before it" $name $bottom]
    verdict [expr {$left >= $channel && $right >= $channel}] \
        [format "%s leaves channels of %.1f and %.1f um, at least %.0f" $name $left $right $channel]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    set previous_bottom $bottom
}
set counter [$block findInst u_core.u_cnt.u_store.u_mem]
if {$counter ne "NULL"} {
    verdict [expr {abs([microns [[$counter getBBox] yMin]] - $core_bottom) < 0.01}] "the counter store stands on the south core edge"
}

# no cell in a macro's halo
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo * $dbu && [$box xMin] < [$keep xMax] + $halo * $dbu &&
            [$box yMax] > [$keep yMin] - $halo * $dbu && [$box yMin] < [$keep yMax] + $halo * $dbu} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders standard cells within $halo um of a macro"

# pads on their sides, in order
proc port_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc expand {side items} {
    set pads {}
    array set count {}
    foreach item $items {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend pads [port_pad "$bus\[$bit\]"]
            }
        } elseif {$item in {VDD VSS IOVDD IOVSS}} {
            set kind [string tolower $item]
            if {![info exists count($kind)]} {
                set count($kind) 0
            }
            lappend pads pad_${kind}_$side$count($kind)
            incr count($kind)
        } else {
            lappend pads [port_pad $item]
        }
    }
    return $pads
}

set die [$block getDieArea]
set sides {
    w {rx_data[0:6] VDD VSS rx_data[7:13] IOVDD rx_data[14:15] rx_clk rx_data[16:17] IOVSS VDD VSS rx_data[18:31]}
    e {tx_data[0:5] IOVDD VDD VSS IOVSS tx_data[6:14] tx_ref_clk tx_clk tx_data[15:18] IOVDD VDD VSS IOVSS tx_data[19:31]}
    n {spi_sclk spi_cs_n spi_mosi VDD core_clk VSS spi_miso rst_n}
    s {test_mode scan_en}
}
foreach {side items} $sides {
    set pads [expand $side $items]
    set misplaced {}
    set previous -1
    foreach name $pads {
        set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
        if {$inst eq "NULL"} {
            lappend misplaced "(missing)"
            continue
        }
        set box [$inst getBBox]
        switch $side {
            w { set on_side [expr {[$box xMin] - [$die xMin] < [$box getDX]}]; set along [$box yMin] }
            e { set on_side [expr {[$die xMax] - [$box xMax] < [$box getDX]}]; set along [$box yMin] }
            n { set on_side [expr {[$die yMax] - [$box yMax] < [$box getDY]}]; set along [$box xMin] }
            s { set on_side [expr {[$box yMin] - [$die yMin] < [$box getDY]}]; set along [$box xMin] }
        }
        if {!$on_side || $along <= $previous} {
            lappend misplaced $name
        }
        set previous $along
    }
    verdict [expr {[llength $misplaced] == 0}] "side $side: [llength $pads] pads in order[expr {[llength $misplaced] ? ", out of place: [join $misplaced]" : ""}]"
}

# scan chains: rx_data[4k] to tx_data[4k], one clock each
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set inst [driver_inst $net]
        if {$inst eq ""} {
            return ""
        }
        if {[[$inst getMaster] isPad]} {
            set bterms [[[$inst findITerm pad] getNet] getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# the loads of a net, through buffers, inverters and delay cells
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
            set found [concat $found [loads [[$inst findITerm X] getNet]]]
        } elseif {[regexp {^sg13g2_inv} $cell]} {
            set found [concat $found [loads [[$inst findITerm Y] getNet]]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {4 * $chain}]
    set in_pad [port_pad "rx_data\[$bit\]"]
    set out_pad [port_pad "tx_data\[$bit\]"]
    set net [[[$block findInst $in_pad] findITerm p2c] getNet]

    # core chains enter through their falling-edge retiming register
    set entry "pad"
    if {$chain >= 1 && $chain <= 6} {
        set entry "no retiming register"
        foreach iterm [loads $net] {
            set gate [$iterm getInst]
            set output ""
            foreach pin [$gate getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {$output eq "" || $output eq "NULL"} continue
            foreach load [loads $output] {
                if {[string match u_scan_in_$chain.retimed* [[$load getInst] getName]] &&
                    [[$load getMTerm] getName] eq "D"} {
                    set entry [[$load getInst] getName]
                    set net [[[$load getInst] findITerm Q] getNet]
                }
            }
        }
    }
    set length 0
    set clocks {}
    set end ""
    while {$length <= $scan_flops} {
        set next ""
        foreach iterm [loads $net] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} {
                set next $inst
            } elseif {$pin eq "A1" && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
                set end $inst
            }
        }
        if {$next eq ""} break
        incr length
        lappend clocks [clock_port [[$next findITerm CLK] getNet]]
        set net [[$next findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    set reaches 0
    if {$end ne ""} {
        foreach iterm [loads [[$end findITerm X] getNet]] {
            if {[[$iterm getInst] getName] eq $out_pad} {
                set reaches 1
            }
        }
    }
    set wanted [expr {$chain == 0 ? "rx_clk" : ($chain == 7 ? "tx_ref_clk" : "core_clk")}]
    verdict [expr {$length > 0 && $reaches && $clocks eq $wanted && $entry ne "no retiming register"}] \
        "chain $chain: $length registers from rx_data\[$bit\] to tx_data\[$bit\] (entry: $entry): [expr {$reaches ? "reaches" : "does not reach"}] the pad, clocks {$clocks}, planned $wanted"
    incr chained $length
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan registers are on a chain"

# signal routing layers: the flow's setting, and no signal wire above Metal5
set layers {}
foreach script [glob flow/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
            lappend layers "$script $low $high"
        }
    }
    close $handle
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach setting $layers {
    lassign $setting script low high
    verdict [expr {$low in $allowed && $high eq "Metal5"}] "$script routes signals on $low to $high, within Metal1 to Metal5 and up to Metal5"
}
verdict [expr {[llength $layers] > 0}] "the flow sets the signal routing layers"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
verdict [expr {$high_wires == 0}] "$high_wires signal wire shapes above Metal5"

# TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside them for over 50 um
set wide 5.0
set least_gap 5.0
set least_run 50.0
set boxes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}
set close 0
set worst ""
foreach first $boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $boxes {
        if {$first eq $second} continue
        lassign $second bx0 by0 bx1 by1
        if {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) <= $wide} continue
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        if {($run_x > $least_run && $gap_y > 0 && $gap_y < $least_gap) || ($run_y > $least_run && $gap_x > 0 && $gap_x < $least_gap)} {
            incr close
            set worst [format "(%.1f %.1f) and (%.1f %.1f)" $ax0 $ay0 $bx0 $by0]
        }
    }
}
verdict [expr {[llength $boxes] > 0 && $close == 0}] \
    "[llength $boxes] TopMetal2 supply shapes, [expr {$close / 2}] of them closer than $least_gap um over $least_run um to a line wider than $wide um $worst"

# Metal5 straps over each macro leave at least half of its Metal5 tracks free
set metal5_spacing 0.21
foreach macro $macros {
    set keep [$macro getBBox]
    set bottom [microns [$keep yMin]]
    set top [microns [$keep yMax]]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
                if {[$box xMax] <= [$keep xMin] || [$box xMin] >= [$keep xMax]} continue
                set low [expr {max($bottom, [microns [$box yMin]] - $metal5_spacing)}]
                set high [expr {min($top, [microns [$box yMax]] + $metal5_spacing)}]
                if {$high > $low} {
                    lappend spans [list $low $high]
                }
            }
        }
    }
    set blocked 0.0
    set reach $bottom
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        set low [expr {max($low, $reach)}]
        if {$high > $low} {
            set blocked [expr {$blocked + $high - $low}]
            set reach $high
        }
    }
    set share [expr {$blocked / ($top - $bottom)}]
    verdict [expr {[llength $spans] > 0 && $share <= 0.5}] \
        [format "%s: %d Metal5 straps take %.0f%% of its Metal5 tracks, at most 50%%" [$macro getName] [llength $spans] [expr {100 * $share}]]
}

puts "check_floorplan: $failures failed"
if {$failures > 0} {
    exit 1
}
