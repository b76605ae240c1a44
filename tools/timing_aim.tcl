# The repair stages time as sign-off reads the layout: the clock-gate share, early and coupling margins,
# stacked vias and port budgets on the clock tree.
# A database saved under the aim keeps its own, whose share was chosen with both corners loaded; set anew in
# a session with the slow corner alone, the share would fall from 1.15 to 1.04.
if {[get_signoff_aim] eq ""} {
    set_signoff_aim
}

# The share lengthens every late arc, the SRAMs' clock-to-output too, where it read the replace memory
# 1.03 ns later than sign-off does from the same Liberty table. The memories therefore take the constraints'
# 5% late derate over the share, as sign-off times them.
set memory_derate [expr {1.05 / [dict get [get_signoff_aim] -share]}]
set_timing_derate -late -cell_delay $memory_derate [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
