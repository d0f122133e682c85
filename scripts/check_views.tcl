# Hand-off views of each level, held to the level's netlist
# Usage: tclsh scripts/check_views.tcl LEVEL VIEWS_DIR GDS [LEVEL VIEWS_DIR GDS ...]

set corners {ss tt ff}
set modes {func shift}
set clocks {core_clk ring_clk}
set passed 0
set failed 0

proc pass {name detail} {
    global passed
    incr passed
    puts "views: PASS $name: $detail"
}

proc fail {name detail} {
    global failed
    incr failed
    puts "views: FAIL $name: $detail"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# A few names of a list, for a message
proc some {names} {
    set shown [lrange [lsort -dictionary $names] 0 4]
    if {[llength $names] > 5} {
        lappend shown ...
    }
    return [join $shown ", "]
}

# The ports that two views disagree on, or an empty string
proc port_difference {expected found} {
    set missing {}
    set extra {}
    dict for {port direction} $expected {
        if {![dict exists $found $port]} {
            lappend missing $port
        } elseif {[dict get $found $port] ne $direction} {
            lappend missing "$port ($direction)"
        }
    }
    foreach port [dict keys $found] {
        if {![dict exists $expected $port]} {
            lappend extra $port
        }
    }
    set problems {}
    if {[llength $missing]} {
        lappend problems "ports missing or turned: [llength $missing] ([some $missing])"
    }
    if {[llength $extra]} {
        lappend problems "ports not in the netlist: [llength $extra] ([some $extra])"
    }
    return [join $problems "; "]
}

# Port bits of the netlist's first module, with their directions
proc netlist_ports {path level} {
    set channel [open $path]
    set ports {}
    set module ""
    while {[gets $channel line] >= 0} {
        if {$module eq "" && [regexp {^\s*module\s+(\S+)} $line -> module]} continue
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
        if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    }
    close $channel
    if {$module ne $level} {
        return -code error "its first module is '$module'"
    }
    return $ports
}

proc check_liberty {path name level corner ports periods} {
    global clocks
    set text [read_text $path]
    set problems {}
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library] || $library ne "${level}_$corner"} {
        lappend problems "library is not ${level}_$corner"
    }
    if {![regexp "cell\\s*\\(\\s*\"?$level\"?\\s*\\)" $text]} {
        lappend problems "no cell $level"
    }
    if {[regexp -all {\{} $text] != [regexp -all {\}} $text]} {
        lappend problems "braces unbalanced, the file is cut short"
    }

    # Pins and their directions, clock flags and minimum periods
    set found {}
    set clock_pins {}
    set pin ""
    set minimum {}
    set in_period 0
    set in_output 0
    set latest {0 "" ""}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
        if {$pin eq ""} continue
        if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && ![dict exists $found $pin]} {
            dict set found $pin $direction
        } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
            lappend clock_pins $pin
        } elseif {[regexp {related_pin\s*:\s*"(\w+)"} $line -> related]} {
            continue
        } elseif {[regexp {timing_type\s*:\s*minimum_period} $line]} {
            set in_period 1
        } elseif {[regexp {timing_type\s*:\s*rising_edge} $line]} {
            set in_output 1
        } elseif {[regexp {values\s*\(\s*"([0-9.]+)} $line -> value]} {
            if {$in_period} {
                dict lappend minimum $pin $value
            } elseif {$in_output && $value > [lindex $latest 0]} {
                set latest [list $value $pin $related]
            }
            set in_period 0
            set in_output 0
        }
    }
    foreach clock $clocks {
        if {$clock ni $clock_pins} {
            lappend problems "no clock pin $clock"
        }
    }
    set difference [port_difference $ports $found]
    if {$difference ne ""} {
        lappend problems $difference
    }
    set summary {}
    dict for {clock values} $minimum {
        set worst [tcl::mathfunc::max {*}$values]
        if {[dict exists $periods $clock] && $worst > [dict get $periods $clock]} {
            lappend problems "$clock needs [format %.3f $worst] ps, over its period of [dict get $periods $clock] ps"
        }
        lappend summary "$clock [format %.1f $worst] ps"
    }

    if {[llength $problems]} {
        fail $name [join $problems "; "]
    } else {
        lassign $latest delay output clock
        pass $name "[dict size $found] ports, minimum period [join $summary {, }], latest output $output $delay ps after $clock"
    }
}

proc check_lef {path name level ports} {
    set text [read_text $path]
    set problems {}
    if {![regexp "MACRO\\s+$level\\s" $text]} {
        lappend problems "no macro $level"
    }
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height] || $width <= 0 || $height <= 0} {
        lappend problems "no outline"
        set width 0
        set height 0
    }
    if {![regexp {END\s+LIBRARY\s*$} $text]} {
        lappend problems "no END LIBRARY, the file is cut short"
    }

    set found {}
    set supplies {}
    set pin ""
    foreach line [split $text "\n"] {
        if {$pin eq ""} {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set direction ""
                set use SIGNAL
                set shapes 0
            }
            continue
        }
        regexp {^\s*DIRECTION\s+(\w+)} $line -> direction
        regexp {^\s*USE\s+(\w+)} $line -> use
        if {[regexp {^\s*RECT\M} $line]} {
            incr shapes
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> closing] && $closing eq $pin} {
            if {$direction eq "" || !$shapes} {
                lappend problems "pin $pin has no direction or shape"
            } elseif {$use in {POWER GROUND}} {
                lappend supplies $use
            } else {
                dict set found $pin [string tolower $direction]
            }
            set pin ""
        }
    }
    foreach use {POWER GROUND} {
        if {$use ni $supplies} {
            lappend problems "no [string tolower $use] pin"
        }
    }
    set difference [port_difference $ports $found]
    if {$difference ne ""} {
        lappend problems $difference
    }

    if {[llength $problems]} {
        fail $name [join $problems "; "]
    } else {
        pass $name "$width x $height um, [dict size $found] signal pins and [llength $supplies] supply pins"
    }
}

# Every net that the file opens is closed
proc check_spef {path name level} {
    set channel [open $path]
    set design ""
    set nets 0
    set ends 0
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr nets
        } elseif {[string match {\*END*} $line]} {
            incr ends
        } elseif {$design eq ""} {
            regexp {^\*DESIGN\s+"([^"]+)"} $line -> design
        }
    }
    close $channel
    if {$design ne $level} {
        fail $name "design is '$design'"
    } elseif {!$nets || $nets != $ends} {
        fail $name "$nets nets opened and $ends closed"
    } else {
        pass $name "$nets nets"
    }
}

# The mode's clocks and its case on scan_en; returns the clock periods
proc check_sdc {path name level mode} {
    global clocks
    set text [read_text $path]
    set problems {}
    if {![regexp "current_design\\s+$level\\M" $text]} {
        lappend problems "not for $level"
    }
    set periods {}
    foreach {all clock period} [regexp -all -inline {create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)} $text] {
        dict set periods $clock $period
    }
    foreach clock $clocks {
        if {![dict exists $periods $clock]} {
            lappend problems "no clock $clock"
        }
    }
    set case [dict get {func 0 shift 1} $mode]
    if {![regexp "set_case_analysis\\s+$case\\s+\\\[get_ports\\s+\\{?scan_en\\}?\\\]" $text]} {
        lappend problems "scan_en is not held at $case"
    }
    if {[llength $problems]} {
        fail $name [join $problems "; "]
    } else {
        pass $name "[join [lmap {clock period} $periods {format "%s %g ps" $clock $period}] {, }], scan_en at $case"
    }
    return $periods
}

proc check_gds {path name} {
    set channel [open $path rb]
    set head [read $channel 4]
    close $channel
    binary scan $head SS length type
    if {[string length $head] < 4 || $type != 2} {
        fail $name "no GDS header record"
    } else {
        pass $name "[format %.1f [expr {[file size $path] / 1e6}]] MB"
    }
}

# A view that is missing or empty fails, and is not read further
proc present {path} {
    set name [file tail $path]
    if {![file exists $path]} {
        fail $name "missing ($path)"
        return 0
    }
    if {[file size $path] == 0} {
        fail $name "empty"
        return 0
    }
    return 1
}

if {[llength $argv] == 0 || [llength $argv] % 3} {
    puts "views: FAIL usage: LEVEL VIEWS_DIR GDS, once for each level"
    exit 1
}

foreach {level dir gds} $argv {
    set netlist $dir/$level.v
    set ports {}
    if {[present $netlist]} {
        if {[catch {netlist_ports $netlist $level} ports] || ![dict size $ports]} {
            fail [file tail $netlist] "no ports of $level: $ports"
            set ports {}
        } else {
            pass [file tail $netlist] "[dict size $ports] ports"
        }
    }

    set periods {}
    foreach mode $modes {
        set path $dir/$level.$mode.sdc
        if {[present $path]} {
            set found [check_sdc $path [file tail $path] $level $mode]
            if {$mode eq "func"} {
                set periods $found
            }
        }
    }

    # Without the netlist's ports, the views have nothing to be held to
    foreach corner $corners {
        set path $dir/$level.$corner.lib
        if {[present $path] && [dict size $ports]} {
            check_liberty $path [file tail $path] $level $corner $ports $periods
        }
    }
    set path $dir/$level.lef
    if {[present $path] && [dict size $ports]} {
        check_lef $path [file tail $path] $level $ports
    }

    set path $dir/$level.spef
    if {[present $path]} {
        check_spef $path [file tail $path] $level
    }
    if {[present $gds]} {
        check_gds $gds [file tail $gds]
    }
}

puts "views: $passed passed, $failed failed"
exit [expr {$failed > 0}]
