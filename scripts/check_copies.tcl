#!/usr/bin/env tclsh
# Registers that synthesis must keep apart in the cluster netlist: each load
# stage's copies of its output register (274 bits for each tile; for the
# stage above in rows 0 to 2, the 282-bit beat less the mask bits of the
# tiles at or below the row, which nothing reads) and the eight one-hot read
# selects of every wide queue. Prints CHECK FAIL and exits 1 on a missing or
# merged register.
#
# usage: tclsh check_copies.tcl NETLIST.v

if {$argc != 1} {
    puts "usage: check_copies.tcl NETLIST.v"
    exit 2
}
set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel

proc count {pattern} {
    global text
    llength [regexp -all -inline -- $pattern $text]
}

set failures 0
proc expect {what found wanted} {
    global failures
    if {$found != $wanted} {
        puts "CHECK FAIL $what: $found registers, $wanted expected"
        incr failures
    } else {
        puts "$what: $found registers"
    }
}

for {set row 0} {$row < 4} {incr row} {
    set stage "\\\\gen_row\\\[$row\\\]\\.u_load"
    expect "row $row left copy" [count "$stage\\.left_copy\\\[\\d+\\\]\\\$_DFF"] 274
    expect "row $row right copy" [count "$stage\\.right_copy\\\[\\d+\\\]\\\$_DFF"] 274
    expect "row $row up copy" [count "$stage\\.gen_up_copy\\.up_copy\\\[\\d+\\\]\\\$_DFF"] [expr {$row < 3 ? 282 - 2 * ($row + 1) : 0}]
    expect "row $row load queue selects" [count "$stage\\.u_queue\\.gen_sliced\\.gen_slice\\\[\\d\\\]\\.select\\\[\\d\\\]\\\$_DFF"] 32
}
for {set row 0} {$row < 3} {incr row} {
    expect "row $row merge queue selects" [count "\\\\gen_row\\\[$row\\\]\\.u_merge\\.gen_above\\.u_above_queue\\.gen_sliced\\.gen_slice\\\[\\d\\\]\\.select\\\[\\d\\\]\\\$_DFF"] 32
}
expect "egress queue selects" [count "\\\\u_egress\\.u_queue\\.gen_sliced\\.gen_slice\\\[\\d\\\]\\.select\\\[\\d\\\]\\\$_DFF"] 32

if {$failures} {
    puts "check copies: $failures counts wrong"
    exit 1
}
puts "check copies: pass"
