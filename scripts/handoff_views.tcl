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
