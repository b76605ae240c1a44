# only this corner's Liberty is loaded, since with several the model of one corner takes delays of another
foreach library $::env(HANDOFF_LIBERTY_FILES) {
    read_liberty $library
}

read_db $::env(HANDOFF_DB)
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name pji_chip_$::env(HANDOFF_CORNER) -cell_name pji_chip $::env(HANDOFF_LIBERTY)

# The writer takes each clock's minimum period at the largest transition of its tables, the pad's 2.33 ns limit,
# where the input pad delays the falling edge of core_clk by over a nanosecond against the rising one and the
# half-cycle paths from the falling-edge scan-in registers set the period. The model gives the timer's figure
# for the clock's own paths at the constraints' input transition instead.
set min_periods {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[get_property $clock is_generated] || [llength $sources] != 1} {
        continue
    }
    set period [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
    dict set min_periods [get_full_name $sources] $period
    puts "[get_name $clock] minimum period [format %.3f $period] ns at the constraints' transition"
}

# The writer gives every supply the core voltage. The pad supplies are set to the values in the voltage
# map of this corner's pad library.
set pad_voltages {}
set handle [open $::env(HANDOFF_PAD_LIBERTY)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([0-9.eE+-]+)\s*\)} $line -> name value]} {
        dict set pad_voltages [string toupper $name] $value
    }
}
close $handle

set handle [open $::env(HANDOFF_LIBERTY)]
set lines [split [read $handle] "\n"]
close $handle
set model {}
set pin ""
set in_period 0
set replaced {}
foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set in_period 0
    }
    if {[regexp {^\s*timing_type\s*:\s*minimum_period\s*;} $line]} {
        if {![dict exists $min_periods $pin]} {
            error "the model gives $pin a minimum period, but no clock of the constraints has it as its source"
        }
        set in_period 1
        dict set replaced $pin 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set in_period 0
    }
    if {$in_period && [regexp {^(\s*values\s*\(\s*")([0-9.eE+-]+)("\s*\).*)$} $line -> head written tail]} {
        set period [dict get $min_periods $pin]
        if {$period > $written + 0.001} {
            error "$pin minimum period of [format %.3f $period] ns from the timer exceeds the writer's $written ns"
        }
        set period [format %.5f [expr {ceil($period * 1e5) / 1e5}]]
        set line "$head$period$tail"
        dict incr replaced $pin
        puts "minimum_period $pin $period ns, the writer's $written ns"
    }
    if {[regexp {^(\s*voltage_map\s*\(\s*"?)(\w+)("?\s*,\s*)[0-9.eE+-]+(\s*\).*)$} $line -> head name middle tail]
            && $name ni $::env(HANDOFF_CORE_SUPPLIES)} {
        if {![dict exists $pad_voltages [string toupper $name]]} {
            error "$::env(HANDOFF_PAD_LIBERTY) has no voltage_map entry for the supply $name"
        }
        set value [dict get $pad_voltages [string toupper $name]]
        set line "$head$name$middle$value$tail"
        puts "voltage_map $name $value V from $::env(HANDOFF_PAD_LIBERTY)"
    }
    lappend model $line
}
dict for {pin count} $replaced {
    if {$count != 2} {
        error "the minimum period of $pin is not two plain values in the model, $count replaced"
    }
}

set handle [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $handle [join $model "\n"]
close $handle
