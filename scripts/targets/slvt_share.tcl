#!/usr/bin/env tclsh
# SLVT share of one level's own standard cells, from its netlist or DEF:
# tclsh scripts/targets/slvt_share.tcl LEVEL FILE
# Fill, decap and tap cells carry no logic and are not counted, and neither
# are macros or hardened blocks. Exits 1 above the specification's 32%.

lassign $argv level file
set limit 32.0

# Instances by threshold: a netlist line names its cell first, a DEF
# component line after the instance
set count(L) 0
set count(R) 0
set count(SL) 0
set channel [open $file]
set def [string match *.def $file]
while {[gets $channel line] >= 0} {
    if {$def} {
        set found [regexp {^\s*-\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL)\s} $line -> cell flavour]
    } else {
        set found [regexp {^\s*(\S+)_ASAP7_75t_(L|R|SL)\s+\S} $line -> cell flavour]
    }
    if {!$found || [regexp {^(DECAP|FILLER|TAPCELL)} $cell]} continue
    incr count($flavour)
}
close $channel

set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
    puts "slvt: FAIL $level: no standard cells in $file"
    exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "slvt: %s %d cells in %s: %d LVT, %d RVT, %d SLVT" $level $cells $file $count(L) $count(R) $count(SL)]
if {$share <= $limit} {
    puts [format "slvt: PASS %s %.1f%% SLVT against %.0f%%" $level $share $limit]
} else {
    puts [format "slvt: FAIL %s %.1f%% SLVT against %.0f%%" $level $share $limit]
    exit 1
}
