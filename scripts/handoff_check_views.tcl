set folder $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "VIEWS FAIL: $::failures checks failed"
        exit 1
    }
    puts "VIEWS PASS"
    exit 0
}

set files [list $::env(HANDOFF_DEF) $folder/pji_chip.lef $folder/pji_chip.v $folder/pji_chip_func.sdc]
foreach corner $corners {
    lappend files $folder/pji_chip_$corner.lib
}
foreach file $files {
    verdict [file exists $file] "$file is there"
}
if {$failures > 0} {
    finish
}

# die of the final DEF
set units ""
set die {}
set handle [open $::env(HANDOFF_DEF)]
while {[gets $handle line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
        break
    }
}
close $handle
verdict [expr {[llength $die] == 2}] "die of $::env(HANDOFF_DEF): [join $die { x }] um"
lassign $die die_width die_height

# ports from the netlist's module header, bit by bit
set ports {}
set handle [open $folder/pji_chip.v]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;} $line -> direction range high low name]} {
        if {$range eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
        break
    }
}
close $handle
verdict [expr {[llength $ports] > 0}] "[llength $ports] ports in the netlist's header"

# ports that the SDC holds constant need no arc, and the period of each clock port
set held {}
set clock_periods {}
set handle [open $folder/pji_chip_func.sdc]
while {[gets $handle line] >= 0} {
    if {[string match *set_case_analysis* $line]} {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> names]} {
            lappend held {*}$names
        } else {
            verdict 0 "set_case_analysis line read: $line"
        }
    } elseif {[string match *create_clock* $line]} {
        if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s+\[get_ports\s+\{?(\S+?)\}?\]\s*$} $line \
                -> clock period port]} {
            dict set clock_periods $port $period
        } else {
            verdict 0 "create_clock line read: $line"
        }
    }
}
close $handle
verdict [expr {[dict size $clock_periods] > 0}] "clock periods in the func SDC: $clock_periods"

# abstract
read_lef $::env(HANDOFF_TECH_LEF)
if {[catch {read_lef $folder/pji_chip.lef} message]} {
    verdict 0 "read_lef $folder/pji_chip.lef: $message"
    finish
}
set master [[ord::get_db] findMaster pji_chip]
if {$master eq "NULL"} {
    verdict 0 "the LEF holds a macro pji_chip"
    finish
}
set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($lef_units)}]
set height [expr {[$master getHeight] / double($lef_units)}]
verdict [expr {[llength $die] == 2 && abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    "LEF outline $width x $height um against the die's $die_width x $die_height um"

set signal_pins {}
set supply_pins {}
set supply_types {}
set empty_pins {}
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
        lappend empty_pins [$mterm getName]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins "[$mterm getName] ($shapes)"
        dict set supply_types [$mterm getName] [$mterm getSigType]
    } else {
        lappend signal_pins [$mterm getName]
    }
}
set missing {}
foreach port $ports {
    if {$port ni $signal_pins} {
        lappend missing $port
    }
}
set extra {}
foreach pin $signal_pins {
    if {$pin ni $ports} {
        lappend extra $pin
    }
}
verdict [expr {[llength $missing] == 0}] "every port is a LEF pin ([llength $signal_pins] signal pins; missing: $missing)"
verdict [expr {[llength $extra] == 0}] "every signal pin of the LEF is a port (other: $extra)"
verdict [expr {[llength $empty_pins] == 0}] "every LEF pin has a shape (without: $empty_pins)"
verdict [expr {[llength $supply_pins] > 0}] "supply pins and their shapes: [join $supply_pins {, }]"
set blockages [llength [$master getObstructions]]
verdict [expr {$blockages > 0}] "$blockages blockage shapes in the LEF"

# timing models, each of its own corner
set periods {}
foreach corner $corners {
    set file $folder/pji_chip_$corner.lib
    if {[catch {read_liberty $file} message]} {
        verdict 0 "read_liberty $file: $message"
        continue
    }
    set cell [get_lib_cells -quiet pji_chip_$corner/pji_chip]
    if {$cell eq ""} {
        verdict 0 "$file holds the cell pji_chip in the library pji_chip_$corner"
        continue
    }

    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
        foreach end [list [$arc_set from] [$arc_set to]] {
            if {$end ne "NULL"} {
                dict set timed [$end name] 1
            }
        }
    }
    set missing {}
    set untimed {}
    foreach port $ports {
        if {[$cell find_liberty_port $port] eq "NULL"} {
            lappend missing $port
        } elseif {![dict exists $timed $port] && $port ni $held} {
            lappend untimed $port
        }
    }
    verdict [expr {[llength $missing] == 0}] "$corner: every port is a pin of the model (missing: $missing)"
    verdict [expr {[llength $untimed] == 0}] \
        "$corner: every port has an arc, but those held by set_case_analysis ($held) (without: $untimed)"

    # the corner's own delays, read from the file
    set voltage ""
    set min_periods {}
    set pin ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage
        regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
        if {[string match *minimum_period* $line]} {
            set values {}
            while {[llength $values] < 2 && [gets $handle line] >= 0 && ![regexp {^\s*timing\s*\(} $line]} {
                if {[regexp {values\s*\(\s*"([^"]*)"} $line -> value]} {
                    lappend values $value
                }
            }
            dict set min_periods $pin $values
        }
    }
    close $handle
    set expected [dict get $::env(HANDOFF_VOLTAGES) $corner]
    verdict [expr {[string is double -strict $voltage] && abs($voltage - $expected) < 0.001}] \
        "$corner: nominal voltage $voltage V, the corner's $expected V"

    # every clock of the SDC runs at its period in the model, rise and fall
    foreach port [dict keys $clock_periods] {
        set period [dict get $clock_periods $port]
        if {![dict exists $min_periods $port]} {
            verdict 0 "$corner: $port has a minimum period in the model"
            continue
        }
        set values [dict get $min_periods $port]
        set longest ""
        foreach value $values {
            if {![string is double -strict $value]} {
                set longest ""
                break
            }
            set longest [expr {$longest eq "" ? $value : max($longest, $value)}]
        }
        if {[llength $values] != 2 || $longest eq ""} {
            verdict 0 "$corner: $port minimum period read as two numbers (read: $values)"
            continue
        }
        verdict [expr {$longest <= $period}] "$corner: $port minimum period $longest ns within its period of $period ns"
        if {$port eq "core_clk"} {
            lappend periods $longest
        }
    }
    foreach port [dict keys $min_periods] {
        if {![dict exists $clock_periods $port]} {
            verdict 0 "$corner: $port has a minimum period in the model but is no clock of the SDC"
        }
    }

    # every supply pin of the abstract in the voltage map, the core's at the corner's voltage and the
    # others at the pad library's
    set pad_library [dict get $::env(HANDOFF_PAD_LIBERTIES) $corner]
    set pad_voltages {}
    set handle [open $pad_library]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([0-9.eE+-]+)\s*\)} $line -> name value]} {
            dict set pad_voltages [string toupper $name] $value
        }
    }
    close $handle

    set voltage_map {}
    set pg_pins {}
    set pg_pin ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([^)\s]+)\s*\)} $line -> name value]} {
            dict set voltage_map $name $value
        }
        regexp {^\s*pg_pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pg_pin
        if {[regexp {^\s*voltage_name\s*:\s*"?(\w+)"?\s*;} $line -> name]} {
            dict set pg_pins $pg_pin $name
        }
    }
    close $handle
    verdict [expr {[dict size $voltage_map] > 0}] "$corner: voltage map of [dict size $voltage_map] supplies"

    foreach supply [dict keys $supply_types] {
        if {$supply in $::env(HANDOFF_CORE_SUPPLIES) && [dict get $supply_types $supply] eq "GROUND"} {
            set expected 0
            set source "core ground"
        } elseif {$supply in $::env(HANDOFF_CORE_SUPPLIES)} {
            set expected [dict get $::env(HANDOFF_VOLTAGES) $corner]
            set source "the corner's core voltage"
        } elseif {[dict exists $pad_voltages [string toupper $supply]]} {
            set expected [dict get $pad_voltages [string toupper $supply]]
            set source $pad_library
        } else {
            verdict 0 "$corner: $supply has a voltage in $pad_library"
            continue
        }
        if {![dict exists $pg_pins $supply]} {
            verdict 0 "$corner: $supply is a pg_pin of the model"
            continue
        }
        set name [dict get $pg_pins $supply]
        if {![dict exists $voltage_map $name]} {
            verdict 0 "$corner: $supply ($name) is in the voltage map"
            continue
        }
        set value [dict get $voltage_map $name]
        verdict [expr {[string is double -strict $value] && abs($value - $expected) < 0.001}] \
            "$corner: $supply at $value V in the voltage map, expected $expected V ($source)"
    }
    foreach name [lsort -unique [concat [dict keys $voltage_map] [dict keys $pg_pins]]] {
        if {![dict exists $supply_types $name]} {
            verdict 0 "$corner: $name of the model is a supply pin of the LEF"
        }
    }
}

# slow, typical and fast in that order
if {$corners eq {slow typ fast} && [llength $periods] == 3} {
    lassign $periods slow typical fast
    verdict [expr {$slow > $typical && $typical > $fast}] "core_clk minimum period falls from slow to fast: $slow, $typical, $fast ns"
}

finish
