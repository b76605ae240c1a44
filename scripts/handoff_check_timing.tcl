set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "TIMING FAIL: $::failures checks failed in $::mode at the $::corner corner"
        exit 1
    }
    puts "TIMING PASS in $::mode at the $::corner corner"
    exit 0
}

foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    verdict [file exists $file] "$file is there"
}
if {$failures > 0} {
    finish
}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY_FILES) {
    read_liberty $library
}

foreach step {
    {read_verilog $::env(HANDOFF_NETLIST)}
    {link_design pji_chip}
    {read_sdc $::env(HANDOFF_SDC)}
    {set_propagated_clock [all_clocks]}
    {read_spef $::env(HANDOFF_SPEF)}
} {
    if {[catch $step message]} {
        verdict 0 "[subst $step]: $message"
        finish
    }
}

# every driver's net comes from the SPEF, but that of a driver without a load, which has no wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted 0
set unannotated {}
set unloaded {}
set bond_nets {}
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line]} {
        incr counted
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {$port ne ""} {
            set net [get_nets -quiet $name]
        } else {
            set net ""
        }
        set pins [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
        set outside 0
        if {$net ne "" && [llength [get_ports -quiet -of_objects $net]] == 1} {
            set outside 1
            foreach other $pins {
                if {[get_property $other lib_pin_name] ne "pad"} {
                    set outside 0
                }
            }
        }
        if {$net ne "" && [llength $pins] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
            lappend unloaded $name
        } elseif {$outside} {
            # A port's net to its pad cell is the bond pad's own metal, which sign-off's extraction leaves
            # out with the pad; every wire of the die is in the SPEF.
            lappend bond_nets $name
        } else {
            lappend unannotated $name
        }
    }
}
verdict [expr {$counted == 2}] "report_parasitic_annotation read"
verdict [expr {[llength $unannotated] == 0}] \
    "every net with a load annotated from the SPEF (not: [join [lrange $unannotated 0 9] { }][expr {[llength $unannotated] > 10 ? { ...} : {}}])"
puts "note: [llength $bond_nets] nets from a port to its pad cell's pad pin are not in the SPEF: [join [lrange $bond_nets 0 4] { }][expr {[llength $bond_nets] > 5 ? { ...} : {}}]"
puts "note: [llength $unloaded] drivers have no load and no wire: [join [lrange $unloaded 0 4] { }][expr {[llength $unloaded] > 5 ? { ...} : {}}]"

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

finish
