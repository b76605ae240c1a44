# scan chains by location, after a first global placement
# chain 0 takes the rx_clk registers, chain 7 the tx_ref_clk registers, chains 1 to 6 the core registers
set chain_height 40.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a register's clock pin, through gates, buffers and pads
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isPad]} {
            set bterms [[[$inst findITerm pad] getNet] getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of registers, west to east and back again
proc snake {insts stripe} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {int($y / $stripe)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc stitch_chains {} {
    set block [ord::get_db_block]
    set stripe [expr {round($::chain_height * [$block getDefUnits])}]

    set domains {rx_clk {} core_clk {} tx_ref_clk {}}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set port [clock_port [$inst findITerm CLK]]
        if {![dict exists $domains $port]} {
            error "register [$inst getName] has no clock port of a chain ($port)"
        }
        dict lappend domains $port $inst
    }

    set core [snake [dict get $domains core_clk] $stripe]
    set share [expr {double([llength $core]) / 6}]
    set chains [list [snake [dict get $domains rx_clk] $stripe]]
    for {set chain 1} {$chain <= 6} {incr chain} {
        lappend chains [lrange $core [expr {round(($chain - 1) * $share)}] [expr {round($chain * $share) - 1}]]
    }
    lappend chains [snake [dict get $domains tx_ref_clk] $stripe]

    set chain 0
    foreach members $chains {
        # a chain never ends on the first stage of a synchronizer
        while {[string match *meta_q* [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }

        set bit [expr {4 * $chain}]
        set scan_in [[[$block findInst [port_pad "rx_data\[$bit\]"]] findITerm p2c] getNet]
        if {$chain >= 1 && $chain <= 6} {
            set retime [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_scan_in_$chain.retimed*]
            if {$retime eq ""} {
                error "no retiming register for chain $chain"
            }
            set scan_in [[[$block findInst $retime] findITerm Q] getNet]
        }
        set out_pad [$block findInst [port_pad "tx_data\[$bit\]"]]
        set tap [[driver_of [[$out_pad findITerm c2p] getNet]] getInst]
        while {[$tap findITerm A1] eq "NULL" && [$tap findITerm A] ne "NULL"} {
            set tap [[driver_of [[$tap findITerm A] getNet]] getInst]
        }
        if {[$tap findITerm A1] eq "NULL"} {
            error "no scan output mux in front of [$out_pad getName]"
        }

        set previous $scan_in
        foreach inst $members {
            set pin [$inst findITerm SCD]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        [$tap findITerm A1] disconnect
        [$tap findITerm A1] connect $previous
        puts "scan: chain $chain, [llength $members] registers, rx_data\[$bit\] to tx_data\[$bit\]"
        incr chain
    }
}
