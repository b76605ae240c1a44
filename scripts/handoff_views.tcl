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
foreach line $lines {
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
set handle [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $handle [join $model "\n"]
close $handle
