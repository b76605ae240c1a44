proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells of the ECO: the edit's, its repair buffers and its diodes all carry eco2_ in the last part of the name
proc edit_cell {inst} {
    return [regexp {(^|\.)eco2_[^.]*$} [plain_name $inst]]
}

# the nets of the edit: every net on a pin of a cell of the edit, by driver and load pin names
proc edit_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![edit_cell $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                dict set nets "[plain_name [$other getInst]]/[[$other getMTerm] getName]" $net
            }
        }
    }
    return $nets
}

# slew, capacitance and fanout violators: {pin kind ...}; a line that names a violation and can't be read
# stops the run
proc limit_violators {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set violators {}
    set kind ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
            continue
        }
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {$kind eq "" || ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            close $handle
            error "eco2: unread line in $file: $line"
        }
        lappend violators $pin $kind
    }
    close $handle
    return $violators
}

# routing as the release
proc route_settings {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# detailed placement in which only the given cells may move
proc legalize {cells} {
    set free {}
    foreach inst $cells {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc route_markers {report} {
    detailed_route -output_drc $report -verbose 1
    set handle [open $report]
    set text [read $handle]
    close $handle
    return [regexp -all -line {^violation type:} $text]
}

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

# detailed route of the open incremental session, then up to three rounds of antenna diodes
# A diode goes next to the gate whose net breaks the rule, and only it moves in legalization, so the router
# takes up only that net again. Returns {diodes markers antennas}.
proc route_and_mend {prefix} {
    global_route -end_incremental
    set markers [route_markers $::out/${prefix}_drc.rpt]
    set diodes 0
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas -report_file $::out/${prefix}_antenna.rpt]
        if {$antennas == 0 && $markers == 0} {
            break
        }
        global_route -start_incremental
        set added {}
        foreach violation [antenna_pins $::out/${prefix}_antenna.rpt] {
            lassign $violation net_name inst_name pin
            set gate [$::block findInst $inst_name]
            set net [$::block findNet $net_name]
            if {$gate eq "NULL" || $net eq "NULL"} {
                error "eco2: antenna report names $inst_name and $net_name, which the database lacks"
            }
            set diode [odb::dbInst_create $::block $diode_master eco2_antenna_${prefix}_[incr diodes]]
            [$diode findITerm A] connect $net
            $diode setLocation {*}[$gate getLocation]
            $diode setPlacementStatus PLACED
            lappend added $diode
            destroy_wire $net
        }
        global_connect
        legalize $added
        global_route -end_incremental
        set markers [route_markers $::out/${prefix}_drc.rpt]
    }
    set antennas [check_antennas -report_file $::out/${prefix}_antenna.rpt]
    return [list $diodes $markers $antennas]
}
