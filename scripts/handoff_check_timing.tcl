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

set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : ""}]
foreach file [concat $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $model] {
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

proc listed {names} {
    set text [join [lrange $names 0 9] " "]
    if {[llength $names] > 10} {
        append text " ..."
    }
    return $text
}

# every net of the netlist is in the SPEF, by name without escapes
set spef_nets {}
set name_map {}
set handle [open $::env(HANDOFF_SPEF)]
while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "*"} {
        continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
        if {[dict exists $name_map $name]} {
            set name [dict get $name_map $name]
        }
        dict set spef_nets [string map {\\ {}} $name] 1
    } elseif {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
        dict set name_map $index $name
    }
}
close $handle
set nets [get_nets *]
set missing {}
foreach net $nets {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $spef_nets $name]} {
        lappend missing $name
    }
}
verdict [expr {[llength $nets] > 0 && [llength $missing] == 0}] \
    "every net of the netlist in the SPEF ([llength $nets] nets, [dict size $spef_nets] in the SPEF; missing: [listed $missing])"

# and every driver reaches all its loads through the SPEF's network
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted 0
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line]} {
        incr counted
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend unannotated $name
    }
}
verdict [expr {$counted == 2}] "report_parasitic_annotation read"
verdict [expr {[llength $unannotated] == 0}] "every driver and its loads annotated from the SPEF (not: [listed $unannotated])"

# The model's arcs against the paths that the constraints time at each port: an input's setup and hold arcs
# against the clocks that capture its paths, an output's clock arcs against the clocks that launch them.
if {$model ne ""} {
    set model_arcs {}
    set through {}
    set pin ""
    set related ""
    set handle [open $model]
    while {[gets $handle line] >= 0} {
        regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
        if {[regexp {^\s*timing\s*\(} $line]} {
            set related ""
        }
        regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
        if {![regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            continue
        }
        switch -glob -- $type {
            setup_* - recovery_* { set kind setup }
            hold_* - removal_* { set kind hold }
            rising_edge - falling_edge { set kind launch }
            combinational* { set kind through }
            min_pulse_width - minimum_period - min_clock_tree_path - max_clock_tree_path { continue }
            default {
                verdict 0 "timing type $type of $pin in $model read"
                continue
            }
        }
        if {$related eq ""} {
            verdict 0 "$type arc of $pin in $model has a related pin"
        } elseif {$kind eq "through"} {
            dict lappend through $pin $related
        } else {
            dict set model_arcs $pin "$kind $related" 1
        }
    }
    close $handle
    verdict [expr {[dict size $model_arcs] > 0}] "arcs of [dict size $model_arcs] ports read from $model"

    set clock_ports {}
    set forwarded {}
    foreach clock [all_clocks] {
        set source [get_full_name [get_property $clock sources]]
        if {[get_property $clock is_generated]} {
            lappend forwarded $source
        } else {
            lappend clock_ports $source
        }
    }

    set differ {}
    set ports [get_ports *]
    foreach port $ports {
        set name [get_full_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        set timed {}
        foreach clock [all_clocks] {
            set source [get_full_name [get_property $clock sources]]
            foreach delay {max min} {
                if {$input} {
                    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
                    set paths [find_timing_paths -from $port -to $clock -path_delay $delay]
                } elseif {$delay eq "max"} {
                    set kind launch
                    set paths [find_timing_paths -from $clock -to $port -path_delay max]
                } else {
                    continue
                }
                if {[llength $paths] > 0} {
                    dict set timed "$kind $source" 1
                }
            }
        }
        set modelled [expr {[dict exists $model_arcs $name] ? [dict get $model_arcs $name] : {}}]
        set timed [lsort [dict keys $timed]]
        set modelled [lsort [dict keys $modelled]]
        if {$timed ne $modelled} {
            lappend differ $name
            puts "FAIL: $name arcs in the model: [join $modelled {, }]; timed by the constraints: [join $timed {, }]"
        }

        # a forwarded clock passes through from the clock port of its source
        if {[dict exists $through $name]} {
            set sources [lsort -unique [dict get $through $name]]
            if {$name ni $forwarded || [llength $sources] != 1 || [lindex $sources 0] ni $clock_ports} {
                lappend differ $name
                puts "FAIL: $name passes through from $sources in the model, but is no clock forwarded from a clock port"
            }
        } elseif {$name in $forwarded} {
            lappend differ $name
            puts "FAIL: $name is a forwarded clock without an arc from its source in the model"
        }
    }
    verdict [expr {[llength $differ] == 0}] \
        "the model's arcs at each of [llength $ports] ports are the paths that the constraints time (differ: [listed $differ])"
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

finish
