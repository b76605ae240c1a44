if {[llength $argv] != 6} {
    puts "POWER FAIL: usage: power_ratio.tcl BUILD IDLE_LIMIT STS12_LIMIT FULL_MAX_MW IDLE_MAX_MW STS12_MAX_MW"
    exit 1
}
lassign $argv build idle_limit sts12_limit full_max idle_max sts12_max
foreach value [list $idle_limit $sts12_limit $full_max $idle_max $sts12_max] {
    if {![string is double -strict $value]} {
        puts "POWER FAIL: limit '$value' is not a number"
        exit 1
    }
}

proc figures {file} {
    if {![file readable $file]} {
        puts "POWER FAIL: $file is missing"
        exit 1
    }
    set stream [open $file]
    set values [dict create]
    foreach line [split [read $stream] \n] {
        if {[llength $line] == 2} {
            dict set values {*}$line
        }
    }
    close $stream
    foreach key {duration_s standard_cell_w macro_w pad_w standard_cell_internal_w standard_cell_switching_w standard_cell_leakage_w} {
        if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
            puts "POWER FAIL: $file has no $key"
            exit 1
        }
    }
    return $values
}

foreach workload {workload idle sts12} {
    set power($workload) [figures $build/$workload/figures.txt]
}

# every run is measured over a window of the same length
set durations {}
foreach workload {workload idle sts12} {
    lappend durations [dict get $power($workload) duration_s]
}
if {[llength [lsort -unique -real $durations]] != 1 || [lindex $durations 0] <= 0.0} {
    puts "POWER FAIL: windows of [join $durations {, }] s"
    exit 1
}

set full [dict get $power(workload) standard_cell_w]
if {$full <= 0.0} {
    puts "POWER FAIL: no standard-cell power at full load"
    exit 1
}

puts [format "%-10s%12s%12s%12s%12s%12s%12s" run internal switching leakage cells memories pads]
foreach workload {workload idle sts12} {
    set line [format "%-10s" $workload]
    foreach key {standard_cell_internal_w standard_cell_switching_w standard_cell_leakage_w standard_cell_w macro_w pad_w} {
        append line [format " %8.3f mW" [expr {[dict get $power($workload) $key] * 1e3}]]
    }
    puts $line
}

set failed 0
foreach {workload limit} [list idle $idle_limit sts12 $sts12_limit] {
    set ratio [expr {[dict get $power($workload) standard_cell_w] / $full}]
    if {$ratio > $limit} {
        set verdict FAIL
        incr failed
    } else {
        set verdict pass
    }
    puts [format "%s: %s/workload standard-cell power %.3f, limit %.3f" $verdict $workload $ratio $limit]
}

# each run against its own ceiling in mW
foreach {workload limit} [list workload $full_max idle $idle_max sts12 $sts12_max] {
    set milliwatts [expr {[dict get $power($workload) standard_cell_w] * 1e3}]
    if {$milliwatts > $limit} {
        set verdict FAIL
        incr failed
    } else {
        set verdict pass
    }
    puts [format "%s: %s standard-cell power %.3f mW, limit %.2f mW" $verdict $workload $milliwatts $limit]
}

if {$failed} {
    puts "POWER FAIL: $failed figures above their limits"
    exit 1
}
puts "POWER PASS"
