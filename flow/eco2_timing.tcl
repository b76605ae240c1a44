source flow/setup.tcl
read_db $::env(FLOW_DB)
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
source flow/timing.tcl
source flow/pads.tcl
source flow/eco2_common.tcl
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set run $::env(FLOW_MODE)_$corners
set repair [expr {[info exists ::env(FLOW_REPAIR)] ? $::env(FLOW_REPAIR) : ""}]

# The timer sees an extraction only once its SPEF is read back, so slack is read after read_spef. The SPEF
# serves this session alone.
proc extract {} {
    set spef $::out/$::run.spef
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_spef $spef
    file delete $spef
}

extract

# Sign-off extracts the slow corner with more resistance and capacitance, and read slews on this layout up to
# 12% higher, so slews are held to 85% of the library's limit here.
set handle [open $platform/lib/[lindex [dict get $corner_views $corners] 0].lib]
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $handle] -> slew_limit
close $handle
set_max_transition [expr {0.85 * $slew_limit}] [current_design]

# limits that the edit broke
# A violator on a net of the edit is the edit's, since the start has none there. A buffer beside the driver
# takes the net's farther loads.
if {$repair ne ""} {
    set nets [edit_nets]
    set broken {}
    foreach {pin kind} [limit_violators $out/limits_edit.rpt] {
        if {[dict exists $nets $pin]} {
            dict set broken [[dict get $nets $pin] getName] [dict get $nets $pin]
            puts "eco2-repair: $pin breaks its $kind limit"
        }
    }
    puts "eco2-repair: [dict size $broken] of [llength [lsort -unique [dict values $nets]]] nets of the edit break a limit"

    route_settings
    global_route -start_incremental

    set buffer [[ord::get_db] findMaster sg13g2_buf_2]
    set rerouted {}
    set added {}
    set count 0
    dict for {name net} $broken {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        # The loads within 50 um of the driver stay on it, as far as both nets then keep to the fanout limit of 8.
        if {$driver eq "" || [llength $loads] > 15 || [llength [$net getBTerms]] > 0} {
            error "eco2: $name, with [llength $loads] loads, has no repair here"
        }
        lassign [centre [$driver getInst]] dx dy
        set ranked [lsort -integer -index 0 [lmap iterm $loads {
            lassign [centre [$iterm getInst]] x y
            list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
        }]]
        set near [expr {50 * [$block getDbUnitsPerMicron]}]
        set kept [llength [lmap item $ranked {expr {[lindex $item 0] <= $near ? 1 : [continue]}}]]
        set kept [expr {min(7, max($kept, [llength $loads] - 8))}]
        set moved [lmap item [lrange $ranked $kept end] {lindex $item 1}]
        if {[llength $moved] == 0} {
            error "eco2: $name has no load beyond 50 um for a buffer"
        }

        set inst [odb::dbInst_create $block $buffer eco2_repair_$count]
        set branch [odb::dbNet_create $block eco2_repair_net_$count]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $branch
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $branch
        }
        $inst setLocation {*}[[$driver getInst] getLocation]
        $inst setPlacementStatus PLACED
        lappend added $inst
        puts "eco2-repair: $name keeps $kept loads, [$inst getName] at\
            [lmap value [$inst getLocation] {expr {$value / 1000.0}}] drives [llength $moved]"
        lappend rerouted $net $branch
        incr count
    }
    puts "eco2-repair: $count buffers added, [llength $rerouted] nets rerouted"
    if {$count > 0} {
        global_connect
        legalize $added
        foreach net $rerouted {
            destroy_wire $net
        }
        lassign [route_and_mend repair] diodes markers antennas
        puts "eco2-repair: $diodes antenna diodes, $markers router markers, $antennas antenna violations"
        if {$markers != 0 || $antennas != 0} {
            error "eco2: the route of the repair is not clean"
        }
    }

    # the repair must leave the edit's nets, its own among them, within every limit
    if {$count > 0} {
        extract
        set nets [edit_nets]
        foreach {pin kind} [limit_violators $out/limits_repair.rpt] {
            if {[dict exists $nets $pin]} {
                error "eco2: $pin still breaks its $kind limit"
            }
        }
    }
    write_db $repair
    exit
}

# worst slack, TNS and the worst paths of each group
set figures {}
foreach {check delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    lappend figures [format "%s %.3f %.3f" $check $worst $total]
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded > $out/${run}_$check.rpt
}
puts "eco2-timing $::env(FLOW_MODE) $corners [join $figures { }]"

# paths through the cells of the edit
set edit_cells [get_cells -quiet *eco2_*]
if {[llength $edit_cells] > 0} {
    set edit_pins [get_pins -of_objects $edit_cells]
    foreach {check delay} {setup max hold min} {
        set slacks [lmap path [find_timing_paths -path_delay $delay -through $edit_pins -group_path_count 1] {
            sta::time_sta_ui [$path slack]
        }]
        set slack none
        if {[llength $slacks] > 0} {
            set slack [format %.3f [tcl::mathfunc::min {*}$slacks]]
        }
        puts "eco2-timing $::env(FLOW_MODE) $corners $check through [llength $edit_cells] edit cells $slack"
        report_checks -path_delay $delay -through $edit_pins -group_path_count 5 -format full_clock_expanded \
            > $out/${run}_${check}_edit.rpt
    }
}
set nets [edit_nets]
set violators [limit_violators $out/${run}_limits.rpt]
set own [llength [lmap {pin kind} $violators {expr {[dict exists $nets $pin] ? $pin : [continue]}}]]
puts "eco2-timing $::env(FLOW_MODE) $corners limits [expr {[llength $violators] / 2}] violators, $own on nets of the edit"

# core_clk register skew, in function at the slow corner
if {$run eq "func_slow"} {
    source flow/clock_skew.tcl
}
