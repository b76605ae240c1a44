package require json

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set netlist $::env(POWER_NETLIST)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set out $::env(POWER_OUT)
set minimum_annotated $::env(POWER_MIN_ANNOTATED)
set window_from_ns $::env(POWER_WINDOW_FROM_NS)
set window_to_ns $::env(POWER_WINDOW_TO_NS)

foreach file [list $netlist $activity $::env(POWER_SDC) {*}$::env(POWER_SPEF)] {
    if {![file readable $file]} {
        puts "POWER FAIL: $file is missing"
        exit 1
    }
}

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory {
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
} {
    read_liberty $sram/${memory}_typ_1p20V_25C.lib
}

read_verilog $netlist
link_design pji_chip
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# net activity from the simulator
set stream [open $activity]
set path {}
set nets 0
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        lappend path NET
    } elseif {$line eq ")"} {
        set path [lrange $path 0 end-1]
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)$} $line -> multiplier unit]} {
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\((\S+) (\(T0 .*\))\)$} $line -> name figures] && [join $path /] eq "$scope/NET"} {
        set figures [regsub -all {[()]} $figures {}]
        set toggles([string map {\\ {}} $name]) [list [dict get $figures T1] [dict get $figures TC]]
        incr nets
    }
}
close $stream
array set seconds {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
if {![info exists duration] || ![info exists multiplier] || ![info exists seconds($unit)]} {
    puts "POWER FAIL: no duration or timescale in $activity"
    exit 1
}
if {$nets == 0} {
    puts "POWER FAIL: no nets under $scope in $activity"
    exit 1
}

# the window
# One form of the simulator counts DURATION from time zero while T1 and TC start at the dump, so the
# window's own length, from the run's log, is written in its place.
set tick_ns [expr {$multiplier * $seconds($unit) * 1e9}]
set window_ticks [expr {round(($window_to_ns - $window_from_ns) / $tick_ns)}]
if {abs($duration * $tick_ns - $window_to_ns) < 1.0} {
    set duration $window_ticks
} elseif {abs($duration - $window_ticks) > 1} {
    puts "POWER FAIL: $activity lasts [expr {$duration * $tick_ns}] ns, the window $window_from_ns to $window_to_ns ns"
    exit 1
}
set duration_s [expr {$duration * $tick_ns * 1e-9}]

# the core clock must toggle twice a period over the window, or the window is wrong
set period [get_property [get_clocks core_clk] period]
set expected [expr {2.0 * $duration * $tick_ns / $period}]
set seen [lindex $toggles(core_clk) 1]
if {abs($seen - $expected) > 0.01 * $expected} {
    puts "POWER FAIL: core_clk toggles $seen times in the window, $expected expected"
    exit 1
}

# The simulator lists the nets of the flat netlist under the scope, while the SAIF reader takes pins of the
# instances below it, so every net's figures are copied to the pins on that net and read back from a new file.
foreach net [get_nets *] {
    set key [string map {\\ {}} [get_full_name $net]]
    if {![info exists toggles($key)]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        lassign $toggles($key) high count
        lappend instance_pins($instance) "([get_property $pin lib_pin_name] (T0 [expr {$duration - $high}]) (T1 $high) (TC $count))"
    }
}

set pin_activity $out/pins.saif
set stream [open $pin_activity w]
puts $stream "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
puts $stream "(TIMESCALE $multiplier $unit)\n(DURATION $duration)"
foreach name [split $scope /] {
    puts $stream "(INSTANCE $name"
}
puts $stream "(NET"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists toggles($name)]} {
        lassign $toggles($name) high count
        puts $stream "($name (T0 [expr {$duration - $high}]) (T1 $high) (TC $count))"
    }
}
puts $stream ")"
foreach instance [lsort [array names instance_pins]] {
    puts $stream "(INSTANCE $instance\n(NET\n[join $instance_pins($instance) \n]\n)\n)"
}
puts $stream [string repeat ")" [expr {[llength [split $scope /]] + 1}]]
close $stream

read_saif -scope $scope $pin_activity
report_activity_annotation > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "POWER FAIL: no annotation report"
    exit 1
}
set share [expr {double($annotated) / ($annotated + $unannotated)}]

# power by group
report_power > $out/power.rpt
report_power -digits 6 -format json > $out/power.json
set stream [open $out/power.json]
set groups [json::json2dict [read $stream]]
close $stream
set standard_cell 0.0
foreach group {Sequential Combinational Clock} {
    set standard_cell [expr {$standard_cell + [dict get $groups $group total]}]
}

puts [format "standard cells %.3f mW, memories %.3f mW, pads %.3f mW; %d of %d pins annotated (%.1f%%)" \
    [expr {$standard_cell * 1e3}] [expr {[dict get $groups Macro total] * 1e3}] [expr {[dict get $groups Pad total] * 1e3}] \
    $annotated [expr {$annotated + $unannotated}] [expr {100.0 * $share}]]
if {$share < $minimum_annotated} {
    puts [format "POWER FAIL: the activity annotates %.1f%% of the pins, below %.1f%%" [expr {100.0 * $share}] \
        [expr {100.0 * $minimum_annotated}]]
    exit 1
}

# cell kinds, as the standard-cell Liberty marks them
set standard_cells {}
set gate_cells {}
set register_cells {}
set stream [open $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        dict set standard_cells $cell 1
    } elseif {[string match *clock_gating_integrated_cell* $line]} {
        dict set gate_cells $cell 1
    } elseif {[regexp {^\s*(ff|latch)\s*\(} $line]} {
        dict set register_cells $cell 1
    }
}
close $stream

# clock nets from each clock pad, named after the pad or the clock gate that drives them
proc output_nets {cell} {
    set nets {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            lappend nets {*}[get_nets -quiet -of_objects $pin]
        }
    }
    return $nets
}

set stack {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set pads [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]]
    if {[llength $pads] != 1} {
        puts "POWER FAIL: no pad on the clock port $port"
        exit 1
    }
    lappend stack [list [get_nets -of_objects [get_pins [get_full_name $pads]/p2c]] [get_full_name $pads]]
}
array set tree {}
array set clock_root {}
set seen {}
while {[llength $stack]} {
    lassign [lindex $stack end] net root
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        set clock_root($name) $root
        if {[dict exists $gate_cells [get_property $cell ref_name]]} {
            foreach next [output_nets $cell] {
                lappend stack [list $next $name]
            }
        } elseif {$library_cell ne "" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
            set tree($name) 1
            foreach next [output_nets $cell] {
                lappend stack [list $next $root]
            }
        }
    }
}

# power of every standard cell, with its kind and the clock net at its clock input
set stream [open $out/instances.txt.new w]
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {![dict exists $standard_cells $reference]} continue
    set name [get_full_name $cell]
    if {[dict exists $gate_cells $reference]} {
        set kind gate
    } elseif {[info exists tree($name)]} {
        set kind tree
    } elseif {[dict exists $register_cells $reference]} {
        set kind flop
    } else {
        set kind logic
    }
    set root [expr {[info exists clock_root($name)] ? $clock_root($name) : "-"}]
    puts $stream [format "%s %s %s %s %.6e %.6e %.6e %.6e" $name $reference $kind $root \
        {*}[sta::instance_power $cell [sta::cmd_scene]]]
}
close $stream
file rename -force $out/instances.txt.new $out/instances.txt

# figures for the ratios, written only when the activity held
set figures [open $out/figures.txt.new w]
puts $figures "duration_s $duration_s"
puts $figures "standard_cell_w $standard_cell"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    puts $figures "[string tolower $group]_w [dict get $groups $group total]"
}
foreach part {internal switching leakage} {
    set sum 0.0
    foreach group {Sequential Combinational Clock} {
        set sum [expr {$sum + [dict get $groups $group $part]}]
    }
    puts $figures "standard_cell_${part}_w $sum"
}
puts $figures "annotated_pins $annotated"
puts $figures "unannotated_pins $unannotated"
close $figures
file rename -force $out/figures.txt.new $out/figures.txt
