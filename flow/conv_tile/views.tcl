# conv_tile hand-off views of the routed tile, one corner a session
#
# With several corners loaded, every timing view gets the slow corner's
# clock-to-output, which hides hold at the cluster. The views are written
# without the ports' driving cells, since one on the clock port would be
# counted into every arc.

source flow/lib/abstract.tcl

# The written abstract keeps the tile's own shapes, grown a little, and
# leaves gaps between them over the L, into which the cluster's router
# squeezed its wires on M1 to M6 and broke spacing against the real shapes.
# The obstructions of M1 to M5 and their vias are replaced by the whole L,
# less a window around each pin: a supply pin exactly, a signal pin grown by
# the spacing that wide metal asks on M4 and M5 (0.072 um), so that the
# windows of neighbouring pins merge. The floorplan keeps the tile's own
# wires out of those windows. M6 stays as written: its gaps are the only
# east-west tracks that the cluster has over the tiles, and with M6 solid
# as well the cluster's global route overflowed and ran its wires up and
# down the tiles on M7 to find other ones. Other layers stay as written.
proc solid_abstract {written out} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set die [$block getDieArea]
    lassign [notch_box] nx0 ny0 nx1 ny1
    set w [$die xMax]
    set h [$die yMax]
    set l_shape [subtract_box [list [list 0 0 $w $h]] [list $nx0 $ny0 $nx1 $ny1]]

    set metals {M1 M2 M3 M4 M5}
    set cuts {V1 V2 V3 V4 V5}
    foreach layer [concat $metals $cuts] {
        set rects($layer) $l_shape
    }
    # Over the M5 pins the strip stays open on M4, V4 and V5, so the
    # cluster may reach a pin by a via too. Over the M4 pins V4 and M5 open
    # only along the first 0.2 um of the pins from the tile's edge, room for
    # a via at each pin on the two M5 tracks that keep the wide spacing
    # (0.072 um) from the obstruction beyond, but not for a bus. With the
    # whole 0.34 um strip open there, the cluster's router took every result
    # pin by a via and ran them all up on M5 inside the strip (2,050 markers
    # a column); with it shut, open only in a window at each pin, or open
    # along 0.1 um, the router found no access point on any M4 pin
    # (DRT-0073). The strip runs 0.15 um past the end pins, which at 0.05 um
    # had no access either.
    set across {M5 {M4 V4 V5}}
    foreach {pin_layer layers} $across {
        set strip {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $pin_layer} continue
                    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {![llength $strip]} {
                        set strip $pin
                    } else {
                        lassign $strip x0 y0 x1 y1
                        set strip [list [expr {min($x0, [lindex $pin 0])}] [expr {min($y0, [lindex $pin 1])}] \
                            [expr {max($x1, [lindex $pin 2])}] [expr {max($y1, [lindex $pin 3])}]]
                    }
                }
            }
        }
        lassign $strip x0 y0 x1 y1
        set grow [expr {round(0.05 * $dbu)}]
        set strip [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        foreach layer $layers {
            set rects($layer) [subtract_box $rects($layer) $strip]
        }
    }
    set low inf
    set high -inf
    set edge inf
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
                set edge [expr {min($edge, [$box xMin])}]
            }
        }
    }
    set strip [list [expr {$edge - round(0.05 * $dbu)}] [expr {$low - round(0.15 * $dbu)}] \
        [expr {$edge + round(0.2 * $dbu)}] [expr {$high + round(0.15 * $dbu)}]]
    foreach layer {V4 M5} {
        set rects($layer) [subtract_box $rects($layer) $strip]
    }
    # M4 itself opens over the whole column of pins, as deep as the pins
    # and their spacing: between windows of single pins, 0.024 um fingers of
    # obstruction stood beside every pin, and each via that the cluster put
    # on a pin broke M4 spacing against them. The tile keeps its free tracks
    # there empty.
    set rects(M4) [subtract_box $rects(M4) [list $edge [expr {$low - round(0.15 * $dbu)}] \
        [expr {$edge + round(0.312 * $dbu)}] [expr {$high + round(0.15 * $dbu)}]]]

    set windows 0
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $metals} continue
                set grow [expr {$supply ? 0 : round(0.072 * $dbu)}]
                set window [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
                set rects($layer) [subtract_box $rects($layer) $window]
                incr windows
            }
        }
    }

    set obs "    OBS\n"
    foreach layer [concat $metals $cuts] {
        append obs "      LAYER $layer ;\n"
        foreach rect $rects($layer) {
            lassign $rect x0 y0 x1 y1
            append obs [format "        RECT %.4f %.4f %.4f %.4f ;\n" \
                [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
        }
    }

    # Copy the written file, dropping its M1 to M6 and via obstructions
    set input [open $written]
    set output [open $out w]
    set in_obs 0
    set dropping 0
    foreach line [split [read $input] "\n"] {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} {
            set in_obs 1
            puts -nonewline $output $obs
            continue
        }
        if {$in_obs && $word eq "END"} {
            set in_obs 0
        }
        if {$in_obs && $word eq "LAYER"} {
            set dropping [expr {[lindex [string trim $line] 1] in [concat $metals $cuts]}]
        }
        if {$in_obs && $dropping} continue
        puts $output $line
    }
    close $input
    close $output
    puts "views: abstract with $windows pin windows, [llength $rects(M4)] M4 and [llength $rects(M5)] M5 obstruction rectangles"
}

set corner $::env(VIEW_CORNER)
set tile_corners $corner
set ::clock_tree_built 1
set timing_views 1
source flow/conv_tile/setup.tcl
set views $build/views
file mkdir $views

read_db $build/final/conv_tile.odb
stage_settings
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/final/conv_tile.spef

set lib $views/conv_tile.[string tolower $corner].lib
write_timing_model -library_name conv_tile_[string tolower $corner] $lib

# The model gives each clock pin a minimum period of the constrained period
# itself plus a rounding error (937.00134 ps for core_clk), which the
# cluster then fails by a femtosecond. The period that the tile meets is the
# clock's period less the worst setup slack of the paths that it captures,
# at this corner.
foreach clock {core_clk ring_clk} {
    set worst [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    set slack [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}]
    set period [get_property [get_clocks $clock] period]
    set met($clock) [format %.3f [expr {$period - max($slack, 0.0)}]]
    puts "views: $clock meets [set met($clock)] ps at $corner (period $period ps, setup slack [format %.1f $slack] ps)"
}
set input [open $lib]
set text [string trimright [read $input] "\n"]
close $input
set output [open $lib w]
set clock ""
set pending 0
set rewritten 0
foreach line [split $text "\n"] {
    regexp {related_pin : "(\w+)";} $line -> clock
    if {[string match "*timing_type : minimum_period;*" $line]} {
        set pending 2
    } elseif {$pending > 0 && [regsub {values\("[0-9.]+"\)} $line "values(\"$met($clock)\")" line]} {
        incr pending -1
        incr rewritten
    }
    puts $output $line
}
close $output
puts "views: $rewritten minimum period values rewritten"
report_clock_latency -digits 1

# With the slow corner: the netlist, the constraints that the timing views
# are written from, and the abstract. The parasitics belong to no corner and
# make copies them.
if {$corner eq "SS"} {
    write_verilog $views/conv_tile.v
    write_sdc $views/conv_tile.sdc

    # Abstract with the L outline. The tile keeps its own router out of the
    # notch with obstructions, which the abstract must not carry, since the
    # notch belongs to the cluster: the corner stays empty of every shape.
    set block [ord::get_db_block]
    lassign [notch_box] x0 y0 x1 y1
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/conv_tile.lef.written
    solid_abstract $views/conv_tile.lef.written $views/conv_tile.lef
    file delete $views/conv_tile.lef.written
}
