#!/usr/bin/env tclsh
# Cell counts of a gate netlist: tclsh scripts/cell_count.tcl NETLIST TOP

lassign $argv netlist top
set channel [open $netlist]
set text [read $channel]
close $channel

# Instances of each module, a line at a time
set module ""
foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
        set module $name
        set instances($module) {}
    } elseif {[regexp {^\s*endmodule} $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^\s*(\S+)\s+(\\\S+ |[A-Za-z_]\S*)\s*\(} $line -> type]} {
        if {$type in {input output inout wire assign reg}} continue
        dict incr instances($module) $type
    }
}

proc flat_counts {module} {
    global instances
    set total {}
    dict for {type count} $instances($module) {
        if {[info exists instances($type)]} {
            dict for {leaf n} [flat_counts $type] { dict incr total $leaf [expr {$n * $count}] }
        } else {
            dict incr total $type $count
        }
    }
    return $total
}

set all 0
set buffers 0
set inverters 0
set registers 0
set gates 0
set slvt 0
set macros 0
dict for {type n} [flat_counts $top] {
    if {![string match *_ASAP7_75t_* $type]} {
        incr macros $n
        continue
    }
    incr all $n
    if {[string match *_ASAP7_75t_SL $type]} { incr slvt $n }
    switch -glob $type {
        BUF* - HB* { incr buffers $n }
        INV* - CKINV* { incr inverters $n }
        DFF* - SDF* { incr registers $n }
        ICG* { incr gates $n }
    }
}

puts "cells $all"
puts "logic_cells [expr {$all - $buffers}]"
puts "buffers $buffers"
puts "inverters $inverters"
puts "registers $registers"
puts "clock_gates $gates"
puts "macros $macros"
puts [format "slvt_pct %.1f" [expr {$all ? 100.0 * $slvt / $all : 0}]]
