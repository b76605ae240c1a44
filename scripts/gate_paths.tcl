source flow/setup.tcl
read_def $::env(FLOW_DEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
report_worst_slack -max -digits 3

# fourth-level gates and the registers behind them, by their RTL names
set gate_patterns {
    *.g_slot*.u_cg_slot.u_cell
    *.u_cg_b2_last*.u_cell
    *.u_cg_b2_hold*.u_cell
    *.g_group*.u_cg_store*.u_cell
}
set register_patterns {
    *.g_slot*.slot_*
    *.b2_last_lower*
    *.b2_last_upper*
    *.b2_hold_lo*
    *.b2_hold_hi*
    *.g_group*.store_*
}

set gates {}
foreach pattern $gate_patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
        puts "GATE PATHS FAIL: no cell matches $pattern"
        exit 1
    }
    lappend gates {*}$found
}
set registers {}
foreach pattern $register_patterns {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] == 1} {
            lappend found $cell
        }
    }
    if {[llength $found] == 0} {
        puts "GATE PATHS FAIL: no register matches $pattern"
        exit 1
    }
    lappend registers {*}$found
}
puts "fourth-level gates [llength $gates], registers behind them [llength $registers]"

set enables [get_pins -of_objects $gates -filter "direction == input && name == GATE"]
set data_pins [get_pins -of_objects $registers -filter "direction == input && (name == D || name == SCD)"]

# enables, which have less time than their banks' data
report_checks -to $enables -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -to $enables -path_delay min -group_path_count 1 -digits 3

# data into the gated registers, from ungated and gated launches alike
report_checks -to $data_pins -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -to $data_pins -path_delay max -group_path_count 1 -digits 3
puts "GATE PATHS DONE"
