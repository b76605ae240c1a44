set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
    read_lef $sram/lef/$memory.lef
}

# corners: the slow one, and the fast one too where hold is repaired
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    lassign [dict get $corner_views $corner] cells pads memory_view
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner]
    }
    read_liberty {*}$corner_option $platform/lib/$cells.lib
    read_liberty {*}$corner_option $platform/lib/$pads.lib
    foreach memory $memories {
        read_liberty {*}$corner_option $sram/lib/${memory}_$memory_view.lib
    }
}
