# core_clk gates beside the trunks
# The core_clk trunks run down the middle of the west and east channels beside the macro column. Each root
# gate moves onto the trunk nearer the registers below it, at the height of their centre, and the core-level
# gates under it (u_core.u_cg_*: lane, upper and engine gates) move next to it, each with the logic and
# registers that make its enable. Every gated tree then starts on the trunk, and a stopped lane gate keeps
# its whole tree still. Gates inside units stay where the placer put them, next to their registers.

proc core_gate {inst} {
    return [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] &&
        [string match u_core.u_cg_* [$inst getName]]}]
}

proc load_centre {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        lappend points [inst_center $inst]
    }
    if {![llength $points]} {
        error "[$net getName] has no loads"
    }
    return [mean_point $points]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the cells that make a gate's enable: its own buffers and logic, back to the enable registers of
# u_clk_ctrl; a net with other loads, such as the core reset, ends the search
proc enable_cells {gate} {
    set cells {}
    set stack [list [[$gate findITerm GATE] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set inst [net_driver $net]
        if {$inst eq "NULL" || $inst in $cells || [[$inst getMaster] isPad]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
            if {[string match u_core.u_clk_ctrl.* [$inst getName]]} {
                lappend cells $inst
            }
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 1} continue
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                lappend stack [$input getNet]
            }
        }
    }
    return $cells
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set column_left [$core xMax]
set column_right [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match u_core.u_cnt.* [$inst getName]]} {
        set box [$inst getBBox]
        set column_left [expr {min($column_left, [$box xMin])}]
        set column_right [expr {max($column_right, [$box xMax])}]
    }
}
set trunk_west [expr {([$core xMin] + $column_left) / 2}]
set trunk_east [expr {($column_right + [$core xMax]) / 2}]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
puts [format "clock gates: trunks at x = %.1f and %.1f um" [expr {double($trunk_west) / $units}] \
    [expr {double($trunk_east) / $units}]]

set core_clock [[[$block findInst [port_pad core_clk]] findITerm p2c] getNet]
set root_gates {}
foreach inst [$block getInsts] {
    if {[core_gate $inst] && [[$inst findITerm CLK] getNet] eq $core_clock} {
        lappend root_gates $inst
    }
}
if {![llength $root_gates]} {
    error "no gate on core_clk"
}

foreach gate $root_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set children {}
    set points {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[core_gate $inst]} {
            lappend children $inst
            lappend points [load_centre [[$inst findITerm GCLK] getNet] $inst]
        } else {
            lappend points [inst_center $inst]
        }
    }
    lassign [mean_point $points] x y
    set trunk [expr {$x < $core_centre ? $trunk_west : $trunk_east}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10 * $units)}]
    set cells {}
    foreach inst [concat [list $gate] $children] {
        set cells [concat $cells [list $inst] [enable_cells $inst]]
    }
    foreach inst $cells {
        $inst setLocation $trunk $y
        $inst setPlacementStatus PLACED
    }
    puts [format "clock gates: %-28s %s trunk at y = %7.1f um, with %d gates below it and %d enable cells" \
        [$gate getName] [expr {$trunk == $trunk_west ? "west" : "east"}] [expr {double($y) / $units}] \
        [llength $children] [expr {[llength $cells] - [llength $children] - 1}]]
}
detailed_placement
