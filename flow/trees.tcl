# buffer trees for the resets, scan_en and test_mode
# Placement repair strings buffers along a net with thousands of loads, so that a reset crosses the die in
# one chain (runs/shift_reset_bypass.rst). These nets get a tree of clusters instead, at most eight loads a
# driver, with each buffer at the middle of its loads.
set tree_fanout 8
set tree_least_loads 48

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# inverters that repair put in as pairs
proc is_repair_inverter {inst} {
    return [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [string match rebuffer* [$inst getName]]}]
}

# the loads behind a net's buffers and repair inverters, each with its polarity, and those cells
proc loads_behind_buffers {net} {
    set loads {}
    set buffers {}
    set stack [list [list $net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] current inverted
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} {
                lappend loads [list $iterm $inverted]
            } elseif {[is_buffer $inst]} {
                lappend buffers $inst
                lappend stack [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[is_repair_inverter $inst]} {
                lappend buffers $inst
                lappend stack [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } else {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    return [list $loads $buffers]
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# split points {x y item} into groups of at most size, halving along the longer side
proc split_groups {points size} {
    set count [llength $points]
    if {$count <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$xspan >= $yspan ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_groups [lrange $sorted 0 $first-1] $size] [split_groups [lrange $sorted $first end] $size]]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# a tree of clusters under one net, built leaves first; returns the buffers added
proc grow_tree {net loads prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set points {}
    foreach iterm $loads {
        lappend points [concat [inst_center [$iterm getInst]] [list $iterm]]
    }
    set level 0
    set added 0
    while {[llength $points] > $::tree_fanout || $level == 0} {
        set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
        set next {}
        set index 0
        foreach group [split_groups $points $::tree_fanout] {
            set name ${prefix}_l${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $output
            foreach point $group {
                [lindex $point 2] connect $output
            }
            lassign [mean_point $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr added
        }
        set points $next
        incr level
    }
    foreach point $points {
        [lindex $point 2] connect $net
    }
    return [list $added $level]
}

# rebuild the tree of one net from its driver
# Loads that repair left behind an odd number of inverters get a tree of their own behind one inverter.
proc build_tree {net prefix} {
    set block [ord::get_db_block]
    lassign [loads_behind_buffers $net] loads buffers

    set straight {}
    set inverted {}
    foreach load $loads {
        lassign $load iterm polarity
        $iterm disconnect
        if {$polarity} {
            lappend inverted $iterm
        } else {
            lappend straight $iterm
        }
    }
    foreach buffer $buffers {
        set output [[cell_output $buffer] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && $output ne $net} {
            odb::dbNet_destroy $output
        }
    }

    set added 0
    set levels 0
    if {[llength $straight]} {
        lassign [grow_tree $net $straight $prefix] added levels
    }
    if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] ${prefix}_invert]
        set output [odb::dbNet_create $block ${prefix}_invert_net]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $output
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] ne $inverter} {
                set driver $iterm
            }
        }
        lassign [inst_center [$driver getInst]] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lassign [grow_tree $output $inverted ${prefix}n] inverted_added inverted_levels
        incr added [expr {$inverted_added + 1}]
        set levels [expr {max($levels, $inverted_levels + 1)}]
    }
    puts [format "tree %s: %d loads (%d inverted), %d cells in %d levels, %d removed" $prefix [llength $loads] \
        [llength $inverted] $added $levels [llength $buffers]]
    return $added
}

# the first driver ahead of a net's buffers
proc net_source {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || !([is_buffer [$driver getInst]] || [is_repair_inverter [$driver getInst]])} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "no source found for [$net getName]"
}

# nets to build: scan_en and test_mode from their pads, and every net that reaches enough reset pins
proc tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {scan_en test_mode} {
        lappend nets [[[$block findInst [port_pad $port]] findITerm p2c] getNet]
    }
    foreach inst [$block getInsts] {
        if {[is_buffer $inst] || [is_repair_inverter $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $nets} continue
            set resets 0
            set total 0
            foreach load [lindex [loads_behind_buffers $net] 0] {
                incr total
                if {[[[lindex $load 0] getMTerm] getName] in {RESET_B SET_B}} {
                    incr resets
                }
            }
            if {$resets >= $::tree_least_loads} {
                lappend nets $net
            }
        }
    }
    return $nets
}
