#!/usr/bin/env tclsh
# Tiles of a placed cluster with the right column moved 1 um east, which
# widens the spine past 12 um, and the top tile of the left column moved
# 8 um north, which widens the plain channel below it likewise. Only the
# header and the tiles are kept.
# tclsh channels.tcl CLUSTER_DEF OUTPUT

lassign $argv def_file output
set input [open $def_file]
set out [open $output w]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\s} $line]} {
        puts $out $line
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units]} {
            set units $units
        }
    }
    if {[regexp {^(\s*-\s+(u_tile[0-7])\s+conv_tile\s.*\(\s*)(-?[0-9]+)\s+(-?[0-9]+)(\s*\).*)$} $line -> head name x y tail]} {
        if {$name in {u_tile4 u_tile5 u_tile6 u_tile7}} {
            set x [expr {$x + $units}]
        }
        if {$name eq "u_tile3"} {
            set y [expr {$y + 8 * $units}]
        }
        lappend tiles "$head$x $y$tail"
    }
}
close $input
puts $out "COMPONENTS [llength $tiles] ;"
puts $out [join $tiles \n]
puts $out "END COMPONENTS"
puts $out "END DESIGN"
close $out
