# Copy of a netlist with two chains broken: the middle flop of one chain
# (1 unless given) is bypassed, so the chain is one flop short, and the
# middle flop of another (3 unless given) takes a constant 0 on its scan
# input.
# tclsh generate.tcl NETLIST CHAIN_FILE OUTPUT ?BYPASSED CUT?

lassign $argv netlist chain_file output bypassed cut
if {$bypassed eq ""} {
    set bypassed 1
}
if {$cut eq ""} {
    set cut 3
}

set order {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend order $chain $name
    }
}
close $channel

set channel [open $netlist]
set text [read $channel]
close $channel

# Start and end of the instance statement of a flop
proc flop_span {text name} {
    foreach form [list "\\$name  (" "$name ("] {
        set start [string first " $form" $text]
        if {$start >= 0} {
            set end [string first ");" $text $start]
            return [list $start [expr {$end + 1}]]
        }
    }
    error "no instance $name in the netlist"
}

proc scan_input {text name} {
    lassign [flop_span $text $name] start end
    if {![regexp {\.SI\(([^)]*)\)} [string range $text $start $end] -> net]} {
        error "$name has no SI connection"
    }
    return $net
}

proc set_scan_input {text name net} {
    lassign [flop_span $text $name] start end
    set statement [string range $text $start $end]
    regsub {\.SI\([^)]*\)} $statement ".SI($net)" statement
    return [string replace $text $start $end $statement]
}

# Bypass
set flops [dict get $order $bypassed]
set middle [expr {[llength $flops] / 2}]
set before [lindex $flops [expr {$middle - 1}]]
set target [lindex $flops $middle]
set text [set_scan_input $text $target [scan_input $text $before]]
puts "chain $bypassed: $target takes the scan input of $before"

# Cut
set flops [dict get $order $cut]
set target [lindex $flops [expr {[llength $flops] / 2}]]
set text [set_scan_input $text $target "1'b0"]
puts "chain $cut: $target takes a constant 0"

set channel [open $output w]
puts -nonewline $channel $text
close $channel
