#!/usr/bin/env tclsh
# Copy of a netlist with every RVT cell swapped for its SLVT twin.
# tclsh slvt.tcl NETLIST OUTPUT

lassign $argv netlist output
set input [open $netlist]
set out [open $output w]
while {[gets $input line] >= 0} {
    puts $out [regsub {^(\s*\S+_ASAP7_75t_)R(\s)} $line {\1SL\2}]
}
close $input
close $out
