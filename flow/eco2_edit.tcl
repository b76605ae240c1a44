source flow/setup.tcl
read_db $::env(FLOW_IN)/pji_chip.odb
source flow/timing.tcl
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

# instances and nets by their names without escapes, fillers by row
set instances {}
set fillers {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
set nets {}
foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $nets $name]} {
        error "eco2: two nets are called $name"
    }
    dict set nets $name $net
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# routing as the release, in one incremental session around the edit
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# netlist edit
set touched {}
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

write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2} $out/netlist.v

# placement of the new cells in filler sites next to their place in the patch
# Each cell goes to the nearest run of fillers wide enough for it, and only the fillers under it are removed.
proc place_new {inst} {
    lassign [dict get $::targets $inst] tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost inf
    dict for {y row} $::fillers {
        if {abs($y + $::row_height / 2 - $ty) > 60000} {
            continue
        }
        set run {}
        foreach filler [lsort -integer -index 0 $row] {
            lassign $filler x w
            if {[llength $run] > 0 && $x != [lindex $run end 0] + [lindex $run end 1]} {
                set run {}
            }
            lappend run $filler
            set start [lindex $run 0 0]
            set end [expr {$x + $w}]
            if {$end - $start < $width} {
                continue
            }
            set at [expr {max($start, min($end - $width, $tx - $width / 2))}]
            set at [expr {$start + (($at - $start) / $::site_width) * $::site_width}]
            set cost [expr {abs($at + $width / 2 - $tx) + abs($y + $::row_height / 2 - $ty)}]
            if {$cost < $best_cost} {
                set best [list $at $y]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no filler run for [$inst getName]"
    }
    lassign $best at y
    set kept {}
    foreach filler [dict get $::fillers $y] {
        lassign $filler x w filler_inst
        if {$x + $w > $at && $x < $at + $width} {
            odb::dbInst_destroy $filler_inst
            incr ::fillers_removed
        } else {
            lappend kept $filler
        }
    }
    dict set ::fillers $y $kept
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $at $y
    $inst setPlacementStatus PLACED
}

set fillers_removed 0
foreach inst $new_cells {
    place_new $inst
}
global_connect

# only the new cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "eco2: $fillers_removed fillers removed"
write_db $out/edit.odb

# routes of the nets whose pins changed, the rest kept
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco2: [dict size $touched] nets rerouted"
global_route -end_incremental

proc route_markers {} {
    detailed_route -output_drc $::out/route_drc.rpt -verbose 1
    set handle [open $::out/route_drc.rpt]
    set report [read $handle]
    close $handle
    return [regexp -all -line {^violation type:} $report]
}

# a net that the new routes make break the antenna rule gets a diode in a filler site next to the gate
# Diodes go where fillers were, as the new cells do, so that no other cell moves; the router then takes up
# only those nets again.
proc antenna_pins {report} {
    set found {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set current_net $net
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
            set current_pin [list $inst $pin]
        } elseif {[string match *VIOLATED* $line]} {
            dict set found [list $current_net {*}$current_pin] 1
        }
    }
    close $handle
    return [dict keys $found]
}

set markers [route_markers]
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $out/antenna.rpt]
    if {$antennas == 0 && $markers == 0} {
        break
    }
    global_route -start_incremental
    foreach violation [antenna_pins $out/antenna.rpt] {
        lassign $violation net_name inst_name pin
        set gate [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$gate eq "NULL" || $net eq "NULL"} {
            error "eco2: antenna report names $inst_name and $net_name, which the database lacks"
        }
        incr diodes
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco2_antenna_$diodes]
        [$diode findITerm A] connect $net
        dict set targets $diode [centre $gate]
        place_new $diode
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental
    set markers [route_markers]
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco2: $diodes antenna diodes, $markers router markers, $antennas antenna violations"
if {$markers != 0 || $antennas != 0} {
    error "eco2: the route of the edit is not clean"
}
write_db $out/route.odb
