# Copy of a netlist with two chains broken: the middle flop of chain 1 is
# bypassed, so the chain is one flop short, and the middle flop of chain 3
# takes a constant 0 on its scan input.
# tclsh generate.tcl NETLIST CHAIN_FILE OUTPUT

lassign $argv netlist chain_file output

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
set flops [dict get $order 1]
set middle [expr {[llength $flops] / 2}]
set before [lindex $flops [expr {$middle - 1}]]
set target [lindex $flops $middle]
set text [set_scan_input $text $target [scan_input $text $before]]
puts "chain 1: $target takes the scan input of $before"

# Cut
set flops [dict get $order 3]
set target [lindex $flops [expr {[llength $flops] / 2}]]
set text [set_scan_input $text $target "1'b0"]
puts "chain 3: $target takes a constant 0"

set channel [open $output w]
puts -nonewline $channel $text
close $channel
