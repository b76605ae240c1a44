set ::env(FLOW_CORNERS) slow
source flow/setup.tcl
read_db $::env(ECO_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# routed wire length of a net
proc wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    return [um [$wire getLength]]
}

# the clock path of one register, stage by stage, from the gate above it
proc chain {register} {
    set pin [get_pins $register/CLK]
    set stages {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach candidate [get_pins -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        lappend stages [list $pin $net $inst]
        set ref [get_property $inst ref_name]
        if {![string match sg13g2_buf* $ref] && ![string match sg13g2_inv* $ref]} break
        set pin [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
    }
    return $stages
}

proc describe {net_name} {
    set net [get_nets $net_name]
    set db_net [$::block findNet $net_name]
    set driver ""
    set sinks {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend sinks $pin
        }
    }
    set inst [get_cells -of_objects $driver]
    set db_inst [$::block findInst [get_full_name $inst]]
    lassign [$db_inst getLocation] x y
    set length [wiring $db_net]
    set slews {}
    set arrivals {}
    foreach sink $sinks {
        lappend slews [get_property $sink slew_max_rise]
        lappend arrivals [get_property $sink arrival_max_rise]
    }
    puts [format "net %s: driver %s (%s) at (%s, %s), %d sinks, wire %s um" $net_name [get_full_name $inst] \
        [get_property $inst ref_name] [um $x] [um $y] [llength $sinks] $length]
    puts [format "  driver input arrival %.3f, output arrival %.3f, sink arrival %.3f to %.3f, sink slew %.3f to %.3f, load %.1f fF" \
        [get_property [lindex [get_pins -of_objects $inst -filter "direction==input"] 0] arrival_max_rise] \
        [get_property $driver arrival_max_rise] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] \
        [expr {[sta::Net_capacitance [sta::find_net $net_name] [sta::cmd_corner] max] * 1e15}]]
    foreach sink $sinks {
        set sink_inst [$::block findInst [get_full_name [get_cells -of_objects $sink]]]
        lassign [$sink_inst getLocation] sx sy
        puts [format "    %-60s %-14s (%s, %s) arrival %.3f slew %.3f" [get_full_name $sink] \
            [[$sink_inst getMaster] getName] [um $sx] [um $sy] [get_property $sink arrival_max_rise] \
            [get_property $sink slew_max_rise]]
    }
}

# the clock path of the latest register and of a register of the same gate at the mean
foreach register $::env(ECO_REGISTERS) {
    puts "clock path of $register"
    foreach stage [chain $register] {
        lassign $stage pin net inst
        set db_inst [$block findInst [get_full_name $inst]]
        lassign [$db_inst getLocation] x y
        puts [format "  %-55s %-18s at (%s, %s) drives %-40s arrival at sink %.3f" [get_full_name $inst] \
            [get_property $inst ref_name] [um $x] [um $y] [get_full_name $net] [get_property $pin arrival_max_rise]]
    }
}
foreach net_name $::env(ECO_NETS) {
    describe $net_name
}

# every buffer of a gate's tree, by level, with its sinks' arrivals
proc tree {gate} {
    set output [get_pins $gate/GCLK]
    set stack [list [list [get_nets -of_objects $output] 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net level
        set stack [lrange $stack 0 end-1]
        set registers {}
        set buffers {}
        set others 0
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set inst [get_cells -of_objects $pin]
            set ref [get_property $inst ref_name]
            if {[string match sg13g2_buf* $ref] || [string match sg13g2_inv* $ref]} {
                lappend buffers $inst
            } elseif {[get_property $pin is_register_clock]} {
                lappend registers [get_property $pin arrival_max_rise]
            } else {
                incr others
            }
        }
        set driver [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
        set db_inst [$::block findInst [get_full_name $driver]]
        lassign [$db_inst getLocation] x y
        set range ""
        if {[llength $registers]} {
            set range [format "registers %d at %.3f to %.3f" [llength $registers] \
                [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
        }
        puts [format "%s%s %s (%s, %s) wire %s um: %d buffers, %d others %s" [string repeat "  " $level] \
            [get_full_name $driver] [get_property $driver ref_name] [um $x] [um $y] \
            [wiring [$::block findNet [get_full_name $net]]] [llength $buffers] $others $range]
        foreach buffer $buffers {
            foreach pin [get_pins -of_objects $buffer -filter "direction==output"] {
                lappend stack [list [get_nets -of_objects $pin] [expr {$level + 1}]]
            }
        }
    }
}

if {[info exists ::env(ECO_GATES)]} {
    foreach gate $::env(ECO_GATES) {
        puts "tree of $gate"
        tree $gate
    }
}
