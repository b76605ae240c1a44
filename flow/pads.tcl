# pad instances of a side, in order: a bus range, a signal port or a supply kind
proc pad_row {side items} {
    set block [ord::get_db_block]
    set pads {}
    array set count {}
    foreach item $items {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend pads [port_pad "$bus\[$bit\]"]
            }
        } elseif {[regexp {^(VDD|VSS|IOVDD|IOVSS)$} $item]} {
            set kind [string tolower $item]
            if {![info exists count($kind)]} {
                set count($kind) 0
            }
            set name pad_${kind}_$side$count($kind)
            if {[$block findInst $name] eq "NULL"} {
                error "no supply pad $name"
            }
            lappend pads $name
            incr count($kind)
        } else {
            lappend pads [port_pad $item]
        }
    }
    return $pads
}

# the pad cell on a port's net
proc port_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            return [$inst getName]
        }
    }
    error "no pad on port $port"
}

proc is_supply_pad {name} {
    return [regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}

# I/O fillers keep supply pads from abutting their neighbours
set supply_gap 5.0

proc pad_width {name} {
    return [expr {double([[[[ord::get_db_block] findInst $name] getMaster] getWidth]) / [[ord::get_db_block] getDefUnits]}]
}

# gaps before each pad and after the last
proc pad_gaps {pads} {
    set gaps {}
    set previous 0
    foreach name $pads {
        set supply [is_supply_pad $name]
        lappend gaps [expr {$supply || $previous ? $::supply_gap : 0.0}]
        set previous $supply
    }
    lappend gaps [expr {$previous ? $::supply_gap : 0.0}]
    return $gaps
}

proc row_length {pads} {
    set length 0.0
    foreach name $pads {
        set length [expr {$length + [pad_width $name]}]
    }
    foreach gap [pad_gaps $pads] {
        set length [expr {$length + $gap}]
    }
    return $length
}

# spread a row's spare length evenly over its gaps, on the 1 um filler grid
proc place_row {row start length pads} {
    set gaps [pad_gaps $pads]
    set spare [expr {($length - [row_length $pads]) / ([llength $pads] + 1)}]
    set position $start
    foreach name $pads gap [lrange $gaps 0 end-1] {
        set position [expr {$position + $gap + $spare}]
        set location [expr {round($position)}]
        place_pad -row $row -location $location $name
        set position [expr {$location + [pad_width $name]}]
    }
}

proc place_pad_ring {ring_offset pad_depth west east north south} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / [$block getDefUnits]}]
    set height [expr {double([$die dy]) / [$block getDefUnits]}]

    # supply pins of the pads
    add_global_connection -net VDD -pin_pattern {^vdd$} -power
    add_global_connection -net VSS -pin_pattern {^vss$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

    make_fake_io_site -name pad_site -width 1 -height $pad_depth
    make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
    make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $ring_offset

    set corner [expr {$ring_offset + $pad_depth}]
    place_row IO_WEST $corner [expr {$height - 2 * $corner}] $west
    place_row IO_EAST $corner [expr {$height - 2 * $corner}] $east
    place_row IO_NORTH $corner [expr {$width - 2 * $corner}] $north
    place_row IO_SOUTH $corner [expr {$width - 2 * $corner}] $south

    place_corners sg13g2_Corner
    foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
        place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
    }
    connect_by_abutment

    # bond pads sit outside the pads, under the seal ring's margin
    place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] [concat $west $east $north $south]

    # Signal ports sit on their bond pads' Metal5 rather than TopMetal2, because no signal net may have
    # metal above Metal5; the bond pad joins its layers itself. Supply ports stay on TopMetal2.
    set metal5 [[[ord::get_db] getTech] findLayer Metal5]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set rects {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
        foreach rect $rects {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $metal5 {*}$rect
            $bpin setPlacementStatus FIRM
        }
    }
    remove_io_rows
}
