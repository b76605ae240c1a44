# every flop becomes its scan twin; the scan input holds the flop's own output until the chains are stitched
source flow/setup.tcl
read_db $::env(FLOW_IN)/floorplan.odb
source flow/timing.tcl
source flow/pads.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[[$block findInst [port_pad scan_en]] findITerm p2c] getNet]
set test_mode [[[$block findInst [port_pad test_mode]] findITerm p2c] getNet]

set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
foreach {plain scan} $twins {
    set twin($plain) [$db findMaster $scan]
}

# the scan-in retiming registers feed the chains and stay out of them
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists twin($plain)]} continue
    set name [$inst getName]
    if {[string match u_scan_in_* $name]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin($plain) $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_q]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# Clock gates that synthesis inferred have their test enable tied off. They take the net of the instantiated
# gates, so every register shifts while test_mode or scan_en is high.
set test_enable ""
set tied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm SCE] getNet]
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
    }
    if {$driver eq "" || [string match sg13g2_tie* [$driver getName]]} {
        lappend tied $inst
    } elseif {$test_enable eq ""} {
        set test_enable $net
    }
}
if {[llength $tied] > 0 && $test_enable eq ""} {
    error "no clock gate has a driven test enable to share"
}
foreach inst $tied {
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $test_enable
}
puts "scan: [llength $tied] inferred clock gates joined to the test enable"

global_connect
write_db $::env(FLOW_OUT)/scan.odb
write_def $::env(FLOW_OUT)/scan.def
