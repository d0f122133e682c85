#!/usr/bin/env tclsh
# Channels between the tiles of a placed cluster, from the tiles' instance
# boxes: tclsh scripts/targets/channel_widths.tcl CLUSTER_DEF TILE_LEF
# A channel between two tiles of one column is a plain channel, and the one
# between the columns is the spine. Both are held to the specification's
# 12 um; the check exits 1 on a wider channel or on tiles that overlap.

lassign $argv def_file lef_file
set limit 12.0
set master conv_tile

# Tile size from its abstract
set channel [open $lef_file]
set in_macro 0
while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*MACRO\\s+$master\\s*$" $line]} {
        set in_macro 1
    } elseif {$in_macro && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        break
    }
}
close $channel
if {![info exists width]} {
    puts "channels: FAIL no SIZE for $master in $lef_file"
    exit 1
}

# Tile instances: name, lower left corner and orientation
set units 1000.0
set tiles {}
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> value]} {
        set units [expr {double($value)}]
    }
    if {[regexp "^\\s*-\\s+(\\S+)\\s+$master\\s.*\\+\\s+(?:PLACED|FIXED)\\s+\\(\\s*(-?\[0-9\]+)\\s+(-?\[0-9\]+)\\s*\\)\\s+(\\S+)" $line -> name x y orient]} {
        set x [expr {$x / $units}]
        set y [expr {$y / $units}]
        if {$orient in {E W FE FW}} {
            dict set tiles $name [list $x $y [expr {$x + $height}] [expr {$y + $width}]]
        } else {
            dict set tiles $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        }
    }
}
close $channel
puts [format "channels: %d placed %s instances of %.3f x %.3f um in %s" [dict size $tiles] $master $width $height $def_file]
if {[dict size $tiles] < 2} {
    puts "channels: FAIL fewer than two placed tiles"
    exit 1
}

proc overlap {low0 high0 low1 high1} {
    expr {min($high0, $high1) - max($low0, $low1) > 1e-6}
}

# Nearest neighbour above each tile (plain channel) and to its right (spine)
set failed 0
set widest(plain) 0.0
set widest(spine) 0.0
dict for {name box} $tiles {
    lassign $box x0 y0 x1 y1
    set above ""
    set right ""
    dict for {other other_box} $tiles {
        if {$other eq $name} continue
        lassign $other_box ox0 oy0 ox1 oy1
        if {[overlap $x0 $x1 $ox0 $ox1] && $oy1 > $y1} {
            if {$above eq "" || $oy0 < [lindex $above 1]} {
                set above [list $other $oy0 [expr {$oy0 - $y1}]]
            }
        }
        if {[overlap $y0 $y1 $oy0 $oy1] && $ox1 > $x1} {
            if {$right eq "" || $ox0 < [lindex $right 1]} {
                set right [list $other $ox0 [expr {$ox0 - $x1}]]
            }
        }
    }
    foreach {kind neighbour} [list plain $above spine $right] {
        if {$neighbour eq ""} continue
        lassign $neighbour other edge gap
        set widest($kind) [expr {max($widest($kind), $gap)}]
        if {$gap < -1e-6} {
            set verdict "FAIL overlapping"
            incr failed
        } elseif {$gap > $limit + 1e-6} {
            set verdict FAIL
            incr failed
        } else {
            set verdict pass
        }
        puts [format "channels: %s %s channel %s to %s %.3f um" $verdict $kind $name $other $gap]
    }
}

foreach kind {plain spine} {
    puts [format "channels: widest %s channel %.3f um against %.0f um" $kind $widest($kind) $limit]
}
if {$failed} {
    puts "channels: FAIL $failed channels wider than $limit um or overlapping"
    exit 1
}
puts "channels: PASS every channel within $limit um"
