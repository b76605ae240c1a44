# clock tree cells and core_clk register skew on the wires at hand
# Insertion is the late rising arrival at each register clock pin, less half a period behind an odd number
# of inverters, and registers are grouped under the clock gate whose output drives them, as the layout's
# clock check reports them. Falling-edge registers are left out of the skew.
set skew_limit $::env(FLOW_SKEW_LIMIT)
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}

proc clock_tree {start} {
    set tree [dict create registers {} gates {} cells {}]
    set stack [list [list [get_nets -of_objects $start] 0 ""]]
    set seen {}
    while {[llength $stack]} {
        lassign [lindex $stack end] net parity root
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            set library_cell [get_lib_cells -quiet -of_objects $inst]
            set next {}
            if {$library_cell ne "" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
                dict lappend tree cells [list [get_full_name $inst] $cell]
                set next [list [expr {[$library_cell is_inverter] ? !$parity : $parity}] $root]
            } elseif {[string match sg13g2_*lgcp_* $cell]} {
                dict lappend tree gates [list [get_full_name $inst] $root]
                set next [list $parity [get_full_name $inst]]
            } elseif {[get_property $pin is_register_clock] && ![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                dict lappend tree registers [list $pin $parity $root]
            }
            if {[llength $next]} {
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net ne ""} {
                        lappend stack [list $output_net {*}$next]
                    }
                }
            }
        }
    }
    return $tree
}

proc spread {values} {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list $least $most [expr {$sum / [llength $values]}] [expr {$most - $least}]]
}

# arrivals are read after a full timing update
report_worst_slack -max -digits 3
set skew_failures 0
set core_skew ""

foreach clock_name {core_clk rx_clk tx_ref_clk} {
    set clock [get_clocks $clock_name]
    set half_period [expr {[get_property $clock period] / 2.0}]
    set pad [get_cells [port_pad $clock_name]]
    set tree [clock_tree [get_pins -of_objects $pad -filter "lib_pin_name == p2c"]]

    # cell masters
    set counts [dict create]
    set weak {}
    foreach item [dict get $tree cells] {
        lassign $item name cell
        dict incr counts $cell
        if {$cell in $weak_buffers} {
            lappend weak $name
        }
    }
    set summary [lmap cell [lsort -dictionary [dict keys $counts]] {format "%s %d" $cell [dict get $counts $cell]}]
    puts "$clock_name tree cells: [join $summary {, }]"
    if {[llength $weak]} {
        puts "FLOW-CLOCK-CELLS $clock_name: FAIL, [llength $weak] sg13g2_buf_1 or buf_2, such as [join [lrange $weak 0 4] {, }]"
        incr skew_failures
    }

    # insertion of rising-edge registers, by subtree
    set values {}
    set ranked {}
    set subtrees [dict create]
    foreach item [dict get $tree registers] {
        lassign $item pin parity root
        set arrival [get_property $pin arrival_max_rise]
        if {$parity} continue
        lappend values $arrival
        lappend ranked [list $arrival [get_full_name [get_cells -of_objects $pin]]]
        dict lappend subtrees [expr {$root eq "" ? "free-running" : $root}] $arrival
    }
    if {![llength $values]} {
        puts "FLOW-SKEW $clock_name: FAIL, no rising-edge register found on the tree"
        incr skew_failures
        continue
    }
    lassign [spread $values] least most mean skew
    set ranked [lsort -real -index 0 $ranked]
    puts [format "%s: %d registers, insertion %.3f to %.3f ns, mean %.3f (earliest %s, latest %s)" $clock_name \
        [llength $values] $least $most $mean [lindex $ranked 0 1] [lindex $ranked end 1]]
    foreach root [lsort -dictionary [dict keys $subtrees]] {
        lassign [spread [dict get $subtrees $root]] low high average width
        puts [format "  %-44s %5d  %.3f-%.3f / %.3f" $root [llength [dict get $subtrees $root]] $low $high $width]
    }
    if {$clock_name eq "core_clk"} {
        set core_skew $skew
    }
}

# Only core_clk has the limit, which the specification derives from its fast-corner hold.
if {$core_skew eq ""} {
    puts "FLOW-SKEW core_clk: FAIL, not measured"
} elseif {$core_skew > $skew_limit} {
    puts [format "FLOW-SKEW core_clk %.3f ns, limit %.3f: FAIL" $core_skew $skew_limit]
    incr skew_failures
} else {
    puts [format "FLOW-SKEW core_clk %.3f ns, limit %.3f: pass" $core_skew $skew_limit]
}
