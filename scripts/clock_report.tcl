set skew_limit $::env(CLOCK_SKEW_LIMIT)
set port_skew_limit $::env(PORT_SKEW_LIMIT)

set ::env(FLOW_CORNERS) slow
source flow/setup.tcl
if {[file extension $::env(FLOW_DEF)] eq ".odb"} {
    read_db $::env(FLOW_DEF)
} else {
    read_def $::env(FLOW_DEF)
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Clocks are propagated ahead of the wire estimate, which leaves ideal clock nets without wires.
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# the timer updates before arrivals are read, because a pin's arrival read first after read_spef crashes it
report_worst_slack -max -digits 3

set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

# integrated clock gates, as the standard-cell Liberty marks them
set gate_cells {}
set handle [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set cell $name
    } elseif {[string match *clock_gating_integrated_cell* $line]} {
        lappend gate_cells $cell
    }
}
close $handle

proc output_nets {inst} {
    set nets {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && $net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# the clock network from a pad's output: sinks by kind, each with the parity of the inverters ahead of it and
# its root, the clock gate whose output drives it or "" on the free-running part
proc walk_clock {start} {
    set tree [dict create registers {} gates {} memories {} pads {} others {} buffers 0 inverters 0]
    set first [get_nets -quiet -of_objects $start]
    if {$first in {"" NULL}} {
        return $tree
    }
    set stack [list [list $first 0 ""]]
    set seen {}
    while {[llength $stack]} {
        lassign [lindex $stack end] net parity root
        set stack [lrange $stack 0 end-1]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set inst [get_cells -of_objects $pin]
            set master [[sta::sta_to_db_inst $inst] getMaster]
            set library_cell [get_lib_cells -quiet -of_objects $inst]
            if {[$master isBlock]} {
                dict lappend tree memories [list $pin $parity $root]
            } elseif {[$master isPad]} {
                dict lappend tree pads [list $pin $parity $root]
            } elseif {$library_cell ne "" && [$library_cell is_buffer]} {
                dict incr tree buffers
                foreach next [output_nets $inst] {
                    lappend stack [list $next $parity $root]
                }
            } elseif {$library_cell ne "" && [$library_cell is_inverter]} {
                dict incr tree inverters
                foreach next [output_nets $inst] {
                    lappend stack [list $next [expr {!$parity}] $root]
                }
            } elseif {[get_property $pin is_register_clock]} {
                dict lappend tree registers [list $pin $parity $root]
            } elseif {[get_property $inst ref_name] in $::gate_cells} {
                dict lappend tree gates [list $pin $parity $root]
                foreach next [output_nets $inst] {
                    lappend stack [list $next $parity [get_full_name $inst]]
                }
            } else {
                dict lappend tree others [list $pin $parity $root]
            }
        }
    }
    return $tree
}

# late arrival of the edge that clocks the pin, from the clock's rising edge; the constraints give every
# clock a falling edge at half its period
proc insertion {pin parity clock} {
    set arrival [get_property $pin arrival_max_rise]
    if {$parity} {
        set arrival [expr {$arrival - [get_property $clock period] / 2.0}]
    }
    return $arrival
}

proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    return [list $least $most [expr {$sum / [llength $values]}] [expr {$most - $least}]]
}

proc port_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                return [get_cells [[$iterm getInst] getName]]
            }
        }
    }
    error "no pad on port $port"
}

proc pad_pin {pad name} {
    foreach pin [get_pins -of_objects $pad] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "no pin $name on [get_full_name $pad]"
}

proc register_clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# trees, sinks and insertion delay per clock
puts "late arrivals at the slow corner with the constraints' derates, in ns from the clock's edge at its port"
array set arrivals {}
set traced_registers {}
set traced_gates {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set start [pad_pin [port_pad $port] p2c]
    set tree [walk_clock $start]
    lappend clock_names $name
    set trees($name) $tree
    set tree_start($name) $start
    foreach item [dict get $tree registers] {
        dict set traced_registers [get_full_name [lindex $item 0]] 1
    }
    foreach item [dict get $tree gates] {
        dict set traced_gates [get_full_name [get_cells -of_objects [lindex $item 0]]] 1
    }

    set registers [dict get $tree registers]
    set gates [dict get $tree gates]
    set memories [dict get $tree memories]
    set timed_memories 0
    foreach item $memories {
        incr timed_memories [get_property [lindex $item 0] is_register_clock]
    }
    puts [format "%s: %d register clock pins, %d clock-gate clock pins, %d SRAM clock pins (%d of them timed), %d buffers and %d inverters, pad output at %.3f" \
        $name [llength $registers] [llength $gates] [llength $memories] $timed_memories \
        [dict get $tree buffers] [dict get $tree inverters] [get_property $start arrival_max_rise]]
    set inverted [llength [lsearch -all -index 1 $registers 1]]
    if {$inverted} {
        puts "  $inverted of the $name registers are clocked through an odd number of inverters"
    }
    foreach item [dict get $tree others] {
        puts "  $name also reaches [get_full_name [lindex $item 0]] ([get_property [get_cells -of_objects [lindex $item 0]] ref_name])"
    }
    foreach item [dict get $tree pads] {
        puts "  $name also reaches the pad input [get_full_name [lindex $item 0]]"
    }

    verdict [expr {[llength $registers] + [llength $gates] + [llength $memories] > 0}] "$name has sinks"
    # With the Liberty fanout limit of 8, a tree needs at least one cell for every eight sinks; a lone
    # inverter, such as the one before the falling-edge registers, is no tree.
    set sinks [expr {[llength $registers] + [llength $gates] + [llength $memories]}]
    set cells [expr {[dict get $tree buffers] + [dict get $tree inverters]}]
    set least [expr {($sinks + 7) / 8}]
    verdict [expr {$cells > 0 && $cells >= $least}] \
        "$name has a clock tree ($cells buffers and inverters between its pad and its sinks, at least $least for $sinks sinks)"
    if {[llength $registers] == 0} continue

    # registers on the falling edge are reported apart, since their edge comes half a period later
    set values {}
    set ranked {}
    set falling {}
    foreach item $registers {
        lassign $item pin parity
        set arrival [insertion $pin $parity $clock]
        set register [get_full_name [get_cells -of_objects $pin]]
        set arrivals($register) $arrival
        if {$parity} {
            lappend falling $arrival
            continue
        }
        lappend values $arrival
        lappend ranked [list $arrival $register]
    }
    if {[llength $falling]} {
        lassign [spread $falling] low high
        puts [format "%s: insertion at %d falling-edge register clock pins %.3f to %.3f" $name [llength $falling] $low $high]
    }
    lassign [spread $values] least most mean skew
    set ranked [lsort -real -index 0 $ranked]
    puts [format "%s: insertion at register clock pins %.3f to %.3f, mean %.3f (earliest %s, latest %s)" \
        $name $least $most $mean [lindex $ranked 0 1] [lindex $ranked end 1]]
    foreach {kind items} [list "clock-gate" $gates "SRAM" $memories] {
        if {[llength $items] == 0} continue
        lassign [spread [lmap item $items {insertion [lindex $item 0] [lindex $item 1] $clock}]] low high
        puts [format "%s: insertion at %s clock pins %.3f to %.3f" $name $kind $low $high]
    }
    verdict [expr {$skew <= $skew_limit}] [format "%s register skew %.3f ns, at most %.3f" $name $skew $skew_limit]
}

proc print_table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
    }
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach width $widths value $row {
            if {[string is double -strict $value]} {
                lappend cells [format "%*s" $width $value]
            } else {
                lappend cells [format "%-*s" $width $value]
            }
        }
        puts [string trimright [join $cells "  "]]
    }
}

proc subtree_order {parents root} {
    set order [list $root]
    foreach gate [lsort -dictionary [dict keys $parents]] {
        if {$gate ne "" && [dict get $parents $gate] eq $root} {
            lappend order {*}[subtree_order $parents $gate]
        }
    }
    return $order
}

# insertion and skew per gated subtree, of the registers on each clock gate's own nets and of those on the
# free-running part of each clock, with the arrival at the gate's clock pin or the pad's output
puts "insertion and skew per gated subtree, without the subtrees of the gates below it"
set rows {}
foreach name $clock_names {
    set tree $trees($name)
    set clock [get_clocks $name]
    set parents [dict create "" -]
    set root_arrivals [dict create "" [get_property $tree_start($name) arrival_max_rise]]
    foreach item [dict get $tree gates] {
        lassign $item pin parity root
        set gate [get_full_name [get_cells -of_objects $pin]]
        dict set parents $gate $root
        dict set root_arrivals $gate [insertion $pin $parity $clock]
    }
    set edges [dict create]
    foreach item [dict get $tree registers] {
        lassign $item pin parity root
        set register [get_full_name [get_cells -of_objects $pin]]
        dict lappend edges [list $root [expr {$parity ? "fall" : "rise"}]] \
            [expr {[info exists arrivals($register)] ? $arrivals($register) : [insertion $pin $parity $clock]}]
    }
    foreach root [subtree_order $parents ""] {
        set parent [dict get $parents $root]
        foreach edge {rise fall} {
            set key [list $root $edge]
            set row [list $name [expr {$root eq "" ? "free-running" : $root}] [expr {$parent eq "" ? "free-running" : $parent}] \
                [format %.3f [dict get $root_arrivals $root]] $edge]
            if {[dict exists $edges $key]} {
                set values [dict get $edges $key]
                lassign [spread $values] least most mean skew
                lappend rows [list {*}$row [llength $values] [format %.3f $least] [format %.3f $most] [format %.3f $mean] \
                    [format %.3f $skew]]
            } elseif {$edge eq "rise"} {
                lappend rows [list {*}$row 0 - - - -]
            }
        }
    }
}
print_table {clock subtree parent "root pin" edge registers min max mean skew} $rows

# every clock gate and every register clock pin on a tree from a clock pad
set stray {}
set count 0
foreach cell $gate_cells {
    foreach inst [get_cells -quiet -filter "ref_name == $cell" *] {
        incr count
        if {![dict exists $traced_gates [get_full_name $inst]]} {
            lappend stray [get_full_name $inst]
        }
    }
}
verdict [expr {[llength $stray] == 0 && $count > 0}] [format "%d of %d clock gates on a clock tree%s" \
    [expr {$count - [llength $stray]}] $count [expr {[llength $stray] ? ", not [join [lrange $stray 0 3] {, }]" : ""}]]
set stray {}
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    incr count
    if {![dict exists $traced_registers [get_full_name $pin]]} {
        lappend stray [get_full_name $pin]
    }
}
verdict [expr {[llength $stray] == 0 && $count > 0}] [format "%d of %d register clock pins on a clock tree%s" \
    [expr {$count - [llength $stray]}] $count [expr {[llength $stray] ? ", not [join [lrange $stray 0 3] {, }]" : ""}]]

# port registers against their clock pads
# Only the functional data pin D of the kit's scan flops is a port register's input here. The chains also
# enter on rx_data, at scan data pins, and leave through the scan muxes, which case analysis turns off.
set buses {
    rx_data rx_clk input
    tx_data tx_ref_clk output
}
array set bus_arrivals {}
foreach {bus clock_name direction} $buses {
    set ports [get_ports $bus\[*\]]
    set found {}
    set lost {}
    foreach port $ports {
        set registers {}
        if {$direction eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                if {[get_property $pin lib_pin_name] eq "D"} {
                    lappend registers [get_cells -of_objects $pin]
                }
            }
        } else {
            foreach pin [get_fanin -to $port -startpoints_only -flat] {
                if {[get_property $pin is_register_clock]} {
                    lappend registers [get_cells -of_objects $pin]
                }
            }
        }
        if {[llength $registers] == 0} {
            lappend lost [get_full_name $port]
        }
        foreach inst $registers {
            dict set found [get_full_name $inst] $inst
        }
    }
    set values {}
    set strangers {}
    dict for {name inst} $found {
        set clock_pin [register_clock_pin $inst]
        set clocks [expr {$clock_pin eq "" ? {} : [lmap clock [get_property $clock_pin clocks] {get_name $clock}]}]
        if {[info exists arrivals($name)] && $clock_name in $clocks} {
            lappend values $arrivals($name)
        } else {
            lappend strangers $name
        }
    }
    set text "[llength $values] $bus registers on $clock_name for [llength $ports] ports"
    if {[llength $lost]} {
        append text ", none for [join [lrange $lost 0 3]][expr {[llength $lost] > 4 ? " and [expr {[llength $lost] - 4}] more" : ""}]"
    }
    if {[llength $strangers]} {
        append text ", [llength $strangers] not on $clock_name, such as [lindex $strangers 0]"
    }
    verdict [expr {[llength $lost] == 0 && [llength $strangers] == 0 && [llength $values] > 0}] $text
    if {[llength $values] == 0} continue
    lassign [spread $values] least most mean skew
    set bus_arrivals($bus) [list $least $most $mean]
    verdict [expr {$skew <= $port_skew_limit}] [format "%s register skew %.3f ns (insertion %.3f to %.3f, mean %.3f), at most %.3f" \
        $bus $skew $least $most $mean $port_skew_limit]
}

# forwarded clocks at their pads, against the registers of the bus that leaves with them
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set pad [port_pad $port]
    set pad_input [get_property [pad_pin $pad c2p] arrival_max_rise]
    set pin_arrival [get_property [pad_pin $pad pad] arrival_max_rise]
    puts [format "%s: arrival %.3f at the pad input, %.3f at the port" $name $pad_input $pin_arrival]
    if {$name eq "tx_clk" && [info exists bus_arrivals(tx_data)]} {
        lassign $bus_arrivals(tx_data) least most mean
        puts [format "tx_clk at the pad input is %.3f to %.3f after the tx_data registers' clock (%.3f after their mean)" \
            [expr {$pad_input - $most}] [expr {$pad_input - $least}] [expr {$pad_input - $mean}]]
    }
}

puts "clock_report: $failures failed"
if {$failures > 0} {
    exit 1
}
