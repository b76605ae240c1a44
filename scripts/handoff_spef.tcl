foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design pji_chip

# nets of the extraction, by name without escapes
set extracted {}
set name_map {}
set handle [open $::env(HANDOFF_SIGNOFF_SPEF)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
        if {[dict exists $name_map $name]} {
            set name [dict get $name_map $name]
        }
        dict set extracted [string map {\\ {}} $name] 1
    } elseif {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
        dict set name_map $index $name
    }
}
close $handle
if {[dict size $extracted] == 0} {
    error "$::env(HANDOFF_SIGNOFF_SPEF) holds no D_NET"
}

proc spef_name {name} {
    regsub -all {([^A-Za-z0-9_])} [string map {\\ {}} $name] {\\\1}
}

proc spef_direction {direction} {
    switch -- $direction {
        input { return I }
        output - tristate { return O }
        default { return B }
    }
}

set ports {}
foreach port [get_ports *] {
    dict set ports [string map {\\ {}} [get_full_name $port]] $port
}

# A net without wire of its own (a port's net to its pad cell, which the bond pad meets by abutment, or an output
# without load) is not in the extraction. It is written with its pins and no capacitance, as sign-off timed it.
set added {}
set count 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $extracted $name]} {
        continue
    }
    set connections {}
    set nodes {}
    if {[dict exists $ports $name]} {
        set port [dict get $ports $name]
        lappend connections "*P $name [spef_direction [get_property $port direction]]"
        lappend nodes $name
        set net_name $name
    } else {
        set net_name [spef_name $name]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set instance [get_cells -of_objects $pin]
        set node "[spef_name [get_full_name $instance]]:[get_property $pin lib_pin_name]"
        lappend connections "*I $node [spef_direction [get_property $pin direction]] *D [get_property $instance ref_name]"
        lappend nodes $node
    }
    if {[llength $nodes] == 0} {
        error "net $name has no pin and no port"
    }

    # the pins joined without resistance, so that the timer finds every load reached
    set resistors {}
    foreach node [lrange $nodes 1 end] {
        lappend resistors "[expr {[llength $resistors] + 1}] [lindex $nodes 0] $node 0"
    }
    lappend added "*D_NET $net_name 0" "*CONN" {*}$connections
    if {[llength $resistors] > 0} {
        lappend added "*RES" {*}$resistors
    }
    lappend added "*END" ""
    incr count
    puts "added $name: [llength $nodes] pins"
}

file copy -force $::env(HANDOFF_SIGNOFF_SPEF) $::env(HANDOFF_SPEF)
set handle [open $::env(HANDOFF_SPEF) a]
puts $handle ""
puts $handle "// nets without wire, which the extraction leaves out"
puts $handle ""
puts -nonewline $handle [join $added "\n"]
close $handle
puts "HANDOFF SPEF: [dict size $extracted] extracted nets and $count without wire"
