if {[llength $argv] != 3} {
    puts "POWER REPORT FAIL: usage: power_report.tcl BUILD NETLIST SPEF"
    exit 1
}
lassign $argv build netlist spef

set runs {workload idle sts12}
array set titles {workload full idle idle sts12 STS-12}
set tolerance 0.005
set kinds {flop logic gate tree}
array set kind_names {flop flop logic logic gate "clock gate" tree "clock tree"}

proc fail {text} {
    puts "POWER REPORT FAIL: $text"
    exit 1
}

proc read_lines {file} {
    if {![file readable $file]} {
        fail "$file is missing"
    }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
        fail "$file is empty"
    }
    return $lines
}

foreach file [list $netlist {*}[expr {$spef eq "none" ? {} : [list $spef]}]] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# earlier tables go first, so that a failed report leaves none behind
file delete $build/power_report.rst
foreach run $runs {
    file delete $build/$run/power_report.rst
}

# standard-cell figures of each run
foreach run $runs {
    set file $build/$run/figures.txt
    set number 0
    set values [dict create]
    foreach line [read_lines $file] {
        incr number
        if {![regexp {^(\w+) (\S+)$} $line -> key value] || ![string is double -strict $value]} {
            fail "$file line $number can't be parsed: $line"
        }
        dict set values $key $value
    }
    foreach key {duration_s standard_cell_w} {
        if {![dict exists $values $key]} {
            fail "$file has no $key"
        }
    }
    set figure($run) [dict get $values standard_cell_w]
    set duration($run) [dict get $values duration_s]
    if {$figure($run) <= 0.0} {
        fail "$file gives no standard-cell power"
    }
}

# cells of each run, the same cells in every run
set first [lindex $runs 0]
foreach run $runs {
    set file $build/$run/instances.txt
    set number 0
    foreach line [read_lines $file] {
        incr number
        if {![regexp {^(\S+) (\S+) (flop|logic|gate|tree) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> \
                name reference kind clock internal switching leakage total]
                || ![string is double -strict $internal] || ![string is double -strict $switching]
                || ![string is double -strict $leakage] || ![string is double -strict $total]} {
            fail "$file line $number can't be parsed: $line"
        }
        if {$run eq $first} {
            if {[info exists cell($name)]} {
                fail "$file names $name twice"
            }
            set cell($name) [list $reference $kind $clock]
        } elseif {![info exists cell($name)] || $cell($name) ne [list $reference $kind $clock]} {
            fail "instances differ between runs: $name $reference $kind $clock in $file is not so in $first"
        }
        if {[info exists power($run,$name)]} {
            fail "$file names $name twice"
        }
        set power($run,$name) [list $internal $switching $leakage $total]
    }
    set count($run) $number
    if {$number != $count($first)} {
        fail "instances differ between runs: $count($first) cells in $first, $number in $run"
    }
}

# units: the core's units by their prefix, clock gate wrappers together, numbered instances together
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return "(top level)"
    }
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        set unit [lindex $parts 1]
        if {[string match u_cg_* $unit]} {
            return "u_core.u_cg_*"
        }
        return u_core.[regsub {(_[0-9]+|\[[0-9]+\])$} $unit {_*}]
    }
    if {[lindex $parts 0] eq "u_core"} {
        return u_core
    }
    return [regsub {(_[0-9]+|\[[0-9]+\])$} [lindex $parts 0] {_*}]
}

# sums by run, by unit and kind, and by clock net
foreach name [array names cell] {
    lassign $cell($name) reference kind clock
    set unit [unit_of $name]
    set units($unit) 1
    if {$clock eq "-" || $kind eq "logic"} {
        set net "-"
    } else {
        set net $clock
        incr net_count($net,$kind)
    }
    incr unit_count($unit,$kind)
    foreach run $runs {
        lassign $power($run,$name) internal switching leakage total
        foreach {key value} [list total $total internal $internal switching $switching leakage $leakage] {
            set sum($run,$key) [expr {([info exists sum($run,$key)] ? $sum($run,$key) : 0.0) + $value}]
            set unit_sum($unit,$kind,$run,$key) \
                [expr {([info exists unit_sum($unit,$kind,$run,$key)] ? $unit_sum($unit,$kind,$run,$key) : 0.0) + $value}]
        }
        set net_sum($net,$kind,$run) [expr {([info exists net_sum($net,$kind,$run)] ? $net_sum($net,$kind,$run) : 0.0) + $total}]
    }
}

# totals against the figures of the same session
set failed 0
foreach run $runs {
    set deviation [expr {$sum($run,total) / $figure($run) - 1.0}]
    set text [format "%s cells sum to %.3f mW, figures.txt gives %.3f mW (%+.3f%%), at most %.1f%% apart" $run \
        [expr {$sum($run,total) * 1e3}] [expr {$figure($run) * 1e3}] [expr {100.0 * $deviation}] [expr {100.0 * $tolerance}]]
    if {abs($deviation) > $tolerance} {
        puts "FAIL: $text"
        incr failed
    } else {
        puts "pass: $text"
    }
}
if {$failed} {
    fail "$failed runs whose cells don't sum to their figures"
}

# clock nets by root: a clock pad, or the clock gate that drives the net
set parents [dict create]
foreach name [array names cell] {
    lassign $cell($name) reference kind clock
    if {$kind eq "gate"} {
        dict set parents $name $clock
    }
}
foreach name [array names cell] {
    set clock [lindex $cell($name) 2]
    if {$clock eq "-" || [dict exists $parents $clock]} continue
    if {[info exists cell($clock)]} {
        fail "$name is clocked from $clock, a [lindex $cell($clock) 1] cell and not a clock gate"
    }
    dict set parents $clock -
}
set children [dict create]
dict for {root parent} $parents {
    dict lappend children $parent $root
}
if {![dict exists $children -]} {
    fail "no clock net reaches a standard cell"
}

# roots in tree order, pads first
set order {}
proc visit {root} {
    lappend ::order $root
    if {[dict exists $::children $root]} {
        foreach child [lsort -dictionary [dict get $::children $root]] {
            visit $child
        }
    }
}
foreach root [lsort -dictionary [dict get $children -]] {
    visit $root
}

proc net_power {root kind run} {
    return [expr {[info exists ::net_sum($root,$kind,$run)] ? $::net_sum($root,$kind,$run) : 0.0}]
}

proc net_cells {root kind} {
    return [expr {[info exists ::net_count($root,$kind)] ? $::net_count($root,$kind) : 0}]
}

proc subtree {root run} {
    set total 0.0
    foreach kind {flop tree gate} {
        set total [expr {$total + [net_power $root $kind $run]}]
    }
    if {[dict exists $::children $root]} {
        foreach child [dict get $::children $root] {
            set total [expr {$total + [subtree $child $run]}]
        }
    }
    return $total
}

# reStructuredText simple table, numbers to the right
proc table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach width $widths value $row {
            if {[regexp {^[-+]?[0-9.]+%?$} $value]} {
                lappend cells [format "%*s" $width $value]
            } else {
                lappend cells [format "%-*s" $width $value]
            }
        }
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

proc share {part whole} {
    if {$whole <= 0.0} {
        return -
    }
    return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

proc unit_power {unit kind run key} {
    return [expr {[info exists ::unit_sum($unit,$kind,$run,$key)] ? $::unit_sum($unit,$kind,$run,$key) : 0.0}]
}

proc root_label {root} {
    if {[info exists ::cell($root)]} {
        return $root
    }
    return "$root (pad)"
}

proc heading {text character} {
    return "$text\n[string repeat $character [string length $text]]"
}

# units by full-load power, kinds in a fixed order
set ranked {}
foreach unit [array names units] {
    set total 0.0
    foreach kind $kinds {
        set total [expr {$total + [unit_power $unit $kind workload total]}]
    }
    lappend ranked [list $unit $total]
}
set unit_keys {}
foreach pair [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $ranked]] {
    foreach kind $kinds {
        if {[info exists unit_count([lindex $pair 0],$kind)]} {
            lappend unit_keys [list [lindex $pair 0] $kind]
        }
    }
}

set parasitics [expr {$spef eq "none" ? "no parasitics" : "the parasitics of $spef"}]
set method "Standard cells at the typical corner, from $netlist with $parasitics. The per-instance power\
(instances.txt) comes from the session of scripts/workload_power.tcl that writes figures.txt, and these tables are\
written from it by scripts/power_report.tcl. A flop is a cell with a flip-flop or latch in the Liberty and a clock\
gate an integrated clock gate. The clock tree is every buffer and inverter on a clock net from a clock pad, and\
logic is every other cell, the reset and scan-enable trees included. A clock net is named after its root, the\
clock pad or the gate that drives it, and takes the flops, tree cells and clock gates at its clock input."

# one file a run
foreach run $runs {
    set total $sum($run,total)
    set rows {}
    foreach key $unit_keys {
        lassign $key unit kind
        lappend rows [list $unit $kind_names($kind) $unit_count($unit,$kind) \
            {*}[lmap part {internal switching leakage total} {milliwatts [unit_power $unit $kind $run $part]}] \
            [share [unit_power $unit $kind $run total] $total]]
    }
    lappend rows [list total "" $count($run) {*}[lmap part {internal switching leakage total} {milliwatts $sum($run,$part)}] \
        100.0%]
    set unit_table [table {unit kind cells "internal mW" "switching mW" "leakage mW" "total mW" share} $rows]

    set rows {}
    foreach root $order {
        set net_total 0.0
        set row [list [root_label $root] [dict get $parents $root]]
        foreach kind {flop tree gate} {
            set value [net_power $root $kind $run]
            set net_total [expr {$net_total + $value}]
            lappend row [net_cells $root $kind] [milliwatts $value]
        }
        lappend row [milliwatts $net_total] [milliwatts [subtree $root $run]]
        lappend rows $row
    }
    set off 0.0
    foreach kind $kinds {
        set off [expr {$off + [net_power - $kind $run]}]
    }
    lappend rows [list "off the clock nets" "" "" "" "" "" "" "" [milliwatts $off] ""]
    lappend rows [list total "" "" "" "" "" "" "" [milliwatts $total] ""]
    set net_table [table {"clock net" parent flops "flops mW" "tree cells" "tree mW" gates "gates mW" "net mW" "subtree mW"} $rows]

    set stream [open $build/$run/power_report.rst w]
    puts $stream "[heading "Standard-cell power of test=$run" =]\n"
    puts $stream "$method The activity is that of test=$run over [format %.0f [expr {$duration($run) * 1e6}]] us."
    puts $stream [format "The cells sum to %.3f mW, and figures.txt gives %.3f mW (%+.3f%%).\n" [expr {$total * 1e3}] \
        [expr {$figure($run) * 1e3}] [expr {100.0 * ($total / $figure($run) - 1.0)}]]
    puts $stream "[heading "By unit and kind" -]\n\n$unit_table\n"
    puts $stream "[heading "By clock net" -]\n"
    puts $stream "A gate's own cell counts on the net at its clock input, and the subtree adds every net below the\
gates on a net.\n\n$net_table"
    close $stream
}

# the three runs side by side
set rows {}
foreach key $unit_keys {
    lassign $key unit kind
    set row [list $unit $kind_names($kind) $unit_count($unit,$kind)]
    foreach run $runs {
        lappend row [milliwatts [unit_power $unit $kind $run total]]
    }
    foreach run {idle sts12} {
        lappend row [share [unit_power $unit $kind $run total] [unit_power $unit $kind workload total]]
    }
    lappend rows $row
}
set row [list total "" $count(workload)]
foreach run $runs {
    lappend row [milliwatts $sum($run,total)]
}
lappend row [share $sum(idle,total) $sum(workload,total)] [share $sum(sts12,total) $sum(workload,total)]
lappend rows $row
set row [list figures.txt "" ""]
foreach run $runs {
    lappend row [milliwatts $figure($run)]
}
lappend row [share $figure(idle) $figure(workload)] [share $figure(sts12) $figure(workload)]
lappend rows $row
set unit_table [table {unit kind cells "full mW" "idle mW" "STS-12 mW" "idle/full" "STS-12/full"} $rows]

set header {"clock net" parent flops "tree cells" gates}
foreach run $runs {
    lappend header "$titles($run) flops" "$titles($run) tree"
}
lappend header "STS-12/full"
set rows {}
foreach root $order {
    set row [list [root_label $root] [dict get $parents $root] [net_cells $root flop] [net_cells $root tree] [net_cells $root gate]]
    foreach run $runs {
        lappend row [milliwatts [net_power $root flop $run]] \
            [milliwatts [expr {[net_power $root tree $run] + [net_power $root gate $run]}]]
        set run_total($run) 0.0
        foreach kind {flop tree gate} {
            set run_total($run) [expr {$run_total($run) + [net_power $root $kind $run]}]
        }
    }
    lappend row [share $run_total(sts12) $run_total(workload)]
    lappend rows $row
}
set row [list "off the clock nets" "" "" "" ""]
foreach run $runs {
    set off 0.0
    foreach kind $kinds {
        set off [expr {$off + [net_power - $kind $run]}]
    }
    set off_total($run) $off
    lappend row "" [milliwatts $off]
}
lappend row [share $off_total(sts12) $off_total(workload)]
lappend rows $row
set net_table [table $header $rows]

set stream [open $build/power_report.rst w]
puts $stream "[heading "Standard-cell power by unit and by clock net" =]\n"
puts $stream "$method Full load is test=workload, and every run's activity covers\
[format %.0f [expr {$duration(workload) * 1e6}]] us. A ratio is that of the same row at full load.\n"
puts $stream "[heading "By unit and kind" -]\n\n$unit_table\n"
puts $stream "[heading "By clock net" -]\n"
puts $stream "The tree columns hold the buffers, inverters and clock gates on the net, and cells off the clock nets\
stand in the last row.\n\n$net_table"
close $stream

puts "power_report: $build/power_report.rst, and one a run in [join [lmap run $runs {string cat $build/$run/power_report.rst}] {, }]"
puts "POWER REPORT PASS"
