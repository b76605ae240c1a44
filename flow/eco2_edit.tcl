source flow/setup.tcl
read_db $::env(FLOW_IN)/pji_chip.odb
source flow/timing.tcl
source $::env(FLOW_TIMING_AIM)
set_propagated_clock [all_clocks]
source flow/eco2_common.tcl
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# the patch: new nets and cells, pins that move to other nets, gates left without a load
set patch_nets {}
set patch_cells {}
set patch_moves {}
set patch_removed {}
set handle [open $::env(ECO2_PATCH)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        net {lappend patch_nets [lindex $line 1]}
        cell {lappend patch_cells [lrange $line 1 end]}
        connect {lappend patch_moves [lrange $line 1 end]}
        remove {lappend patch_removed [lindex $line 1]}
        default {error "eco2: cannot read patch line '$line'"}
    }
}
close $handle

# instances and nets by their names without escapes
set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}
set nets {}
foreach net [$block getNets] {
    set name [plain_name $net]
    if {[dict exists $nets $name]} {
        error "eco2: two nets are called $name"
    }
    dict set nets $name $net
}

proc instance {name} {
    if {![dict exists $::instances $name]} {
        error "eco2: no instance $name"
    }
    return [dict get $::instances $name]
}

proc net {name} {
    if {![dict exists $::nets $name]} {
        error "eco2: no net $name"
    }
    return [dict get $::nets $name]
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

route_settings
global_route -start_incremental

# netlist edit
set touched {}
set rerouted {}
foreach name $patch_nets {
    if {[dict exists $nets $name]} {
        error "eco2: net $name exists already"
    }
    dict set nets $name [odb::dbNet_create $block $name]
}
set new_cells {}
set targets {}
foreach cell $patch_cells {
    lassign $cell name master x y connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net_name} $connections {
        set net [net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    dict set instances $name $inst
    lappend new_cells $inst
    dict set targets $inst [list $x $y]
}
# hold cells of the shift mode are do-not-touch; they keep that flag once their input has moved
foreach move $patch_moves {
    lassign $move name pin net_name
    set inst [instance $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    set net [net $net_name]
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $held
}
foreach name $patch_removed {
    set inst [instance $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
set emptied 0
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco2: [llength $new_cells] cells added, [llength $patch_removed] removed, [llength $patch_moves] pins moved"

# fillers out, so that the new cells and repair buffers can be placed next to their nets; the final stage
# fills every gap again
set fillers_removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers_removed
    }
}
puts "eco2: $fillers_removed fillers removed"

# places of the new cells
# Each new cell goes to the weighted mean of the cells on its nets, a net of n pins weighing 1/(n-1), in
# sweeps that use each new place at once. Nets of more than 32 pins are left out, since their mean lies far
# from any one load.
set neighbours {}
foreach inst $new_cells {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set others [lmap other [$net getITerms] {
            expr {[$other getInst] eq $inst ? [continue] : [$other getInst]}
        }]
        if {[llength $others] == 0 || [llength $others] > 31} {
            continue
        }
        set weight [expr {1.0 / [llength $others]}]
        foreach other $others {
            lappend list $other $weight
        }
    }
    dict set neighbours $inst $list
}
set places {}
foreach inst [$block getInsts] {
    if {![dict exists $targets $inst]} {
        dict set places $inst [centre $inst]
    }
}
dict for {inst place} $targets {
    dict set places $inst $place
}
for {set sweep 0} {$sweep < 30} {incr sweep} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set sum 0.0
        foreach {other weight} [dict get $neighbours $inst] {
            lassign [dict get $places $other] x y
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            set sum [expr {$sum + $weight}]
        }
        if {$sum > 0} {
            dict set places $inst [list [expr {round($sum_x / $sum)}] [expr {round($sum_y / $sum)}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
global_connect
legalize $new_cells

# timing of the edit, on estimated wires
# Start cells and every net away from the edit are held, so that repair only sizes the new cells and buffers
# the edit's nets.
estimate_parasitics -placement
report_worst_slack -max
set edit_net_set {}
foreach net [dict values [edit_nets]] {
    dict set edit_net_set $net 1
}
set held {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $targets $inst]} {
        continue
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $edit_net_set $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Repair can take out or rebuild new cells, so they are found again by name afterwards.
set new_names [lmap inst $new_cells {$inst getName}]
set masters {}
foreach inst $new_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_design
repair_timing -setup -setup_margin 0.25
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the repair's buffers and rebuilt gates take the ECO's prefix
set new_cells {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend new_cells $inst
    }
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename eco2_timing_[llength $repair_cells]
        lappend repair_cells $inst
    }
}
set resized [llength [lmap inst $new_cells {
    expr {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]] ? 1 : [continue]}
}]]
puts "eco2: repair added [llength $repair_cells] cells, took out [expr {[llength $new_names] - [llength $new_cells]}] new cells and resized $resized"
global_connect
legalize [concat $new_cells $repair_cells]
estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/placed_setup.rpt

write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2} $out/netlist.v
write_db $out/edit.odb

# routes of the nets whose pins changed or moved, the rest kept
foreach net [dict values [edit_nets]] {
    dict set rerouted [$net getName] 1
}
foreach name [dict keys $touched] {
    dict set rerouted $name 1
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset rerouted $name
    } else {
        destroy_wire $net
    }
}
puts "eco2: [dict size $rerouted] nets rerouted"

lassign [route_and_mend route] diodes markers antennas
puts "eco2: $diodes antenna diodes, $markers router markers, $antennas antenna violations"
if {$markers != 0 || $antennas != 0} {
    error "eco2: the route of the edit is not clean"
}
write_db $out/route.odb
