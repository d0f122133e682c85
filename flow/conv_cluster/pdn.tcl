# Cluster power grid, bump feed points and the tiles' landings

set cluster_from floorplan
source flow/conv_cluster/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

# Spine centre and the M7 signal band over it
set tile_left [$block findInst u_tile0]
set tile_right [$block findInst u_tile7]
set spine_mid [ord::dbu_to_microns [expr {([[$tile_left getBBox] xMax] + [[$tile_right getBBox] xMin]) / 2}]]
set band 40.0
set band_x0 [expr {$spine_mid - $band / 2}]
set band_x1 [expr {$spine_mid + $band / 2}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top rows: rails, M5 and M6 as in the kit's block grid
define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs every 5.4 um, mirrored about the spine so that both tile
# orientations see the same landings, and none inside the signal band. M7
# and M8 at this pitch took the trial drop from 2.0% to 1.5%; M9 straps
# beyond three a column gained almost nothing.
set m7_width 0.544
set m7_pitch 5.4
set m7_half [expr {$m7_pitch / 2}]
set first_vdd [expr {$spine_mid - $m7_pitch * floor($spine_mid / $m7_pitch)}]
set left_pairs [expr {int(floor(($band_x0 - $first_vdd - $m7_half - $m7_width / 2) / $m7_pitch)) + 1}]
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing [expr {$m7_half - $m7_width}] \
    -pitch $m7_pitch -offset $first_vdd -starts_with POWER \
    -number_of_straps $left_pairs
set right_vss [expr {2 * $spine_mid - ($first_vdd + ($left_pairs - 1) * $m7_pitch + $m7_half)}]
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing [expr {$m7_half - $m7_width}] \
    -pitch $m7_pitch -offset $right_vss -starts_with GROUND \
    -number_of_straps $left_pairs

# One pair on the spine's centre line, over the spine's own rows and clear of
# the tiles, feeds the spine and the middle of the pockets from M8. It takes
# about 20 of the band's 625 tracks.
set spine_pair [expr {$spine_mid - $m7_half / 2}]
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing [expr {$m7_half - $m7_width}] \
    -pitch $m7_pitch -offset $spine_pair -starts_with POWER -number_of_straps 1

# A pair over each column's weight bank 1, which lies under the band. Fed
# only from the first pair beyond the band, 13 um away over the tile's M6,
# the bank drew its current at 0.81% drop in the slow corner, over the
# tile's 0.8% share. The pairs mirror, so both tile orientations land VSS
# and VDD at the same places.
set bank_inset 8.36
set feed_left [expr {[ord::dbu_to_microns [[$tile_left getBBox] xMax]] - $bank_inset - $m7_half / 2}]
set feed_right [expr {[ord::dbu_to_microns [[$tile_right getBBox] xMin]] + $bank_inset - $m7_half / 2}]
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing [expr {$m7_half - $m7_width}] \
    -pitch $m7_pitch -offset $feed_left -starts_with POWER -number_of_straps 1
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing [expr {$m7_half - $m7_width}] \
    -pitch $m7_pitch -offset $feed_right -starts_with GROUND -number_of_straps 1

add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing [expr {2.7 - 1.6}] -pitch 5.4 -offset 2.0 -starts_with POWER

# Bump columns every 50 um, alternating, with VDD on the spine's centre
# line; three M9 straps under each 16 um pad
set bump_pitch 50.0
set first_column [expr {$spine_mid - $bump_pitch * floor($spine_mid / $bump_pitch)}]
set first_net [expr {int(round(($spine_mid - $first_column) / $bump_pitch)) % 2 ? "GROUND" : "POWER"}]
set m9_width 1.6
set m9_offsets {-5.4 0 5.4}
foreach shift $m9_offsets {
    add_pdn_stripe -grid cluster -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
        -pitch [expr {2 * $bump_pitch}] -offset [expr {$first_column + $shift}] -starts_with $first_net
}

# Vias above M6 take the cut pitches that the kit's rules need
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name tiles -macro -cells {conv_tile} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# pdngen lays straps of its own along the lanes between the tiles, the
# spine among them. They are taken out of the signal band with their vias,
# and only the centre pair stays there.
set removed 0
set band_dbu [list [ord::microns_to_dbu $band_x0] [ord::microns_to_dbu $band_x1]]
set pair_dbu {}
foreach pair [list $spine_pair $feed_left $feed_right] {
    lappend pair_dbu [ord::microns_to_dbu $pair] [ord::microns_to_dbu [expr {$pair + $m7_half}]]
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set cut {}
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M7"} continue
            if {[$box xCenter] in $pair_dbu && [$box getDX] == [ord::microns_to_dbu $m7_width]} continue
            if {[$box xMax] > [lindex $band_dbu 0] && [$box xMin] < [lindex $band_dbu 1]} {
                lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                incr removed
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ni {M6 M7}} continue
            foreach strap $cut {
                lassign $strap x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "pdn: $removed M7 straps taken out of the spine band"

# Where the top's M6 straps reach onto a tile's M6 supply pin, both grids
# put M6 to M7 vias at the same crossing, a few nanometres apart: 340
# router markers on the supply nets (V6 cut spacing and cut shorts) in the
# first cluster routed clean otherwise. Of two such vias the later one goes.
set bin [ord::microns_to_dbu 2.0]
set near [ord::microns_to_dbu 0.05]
set dropped 0
foreach net_name {VDD VSS} {
    set seen [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            set bx [expr {[$box xCenter] / $bin}]
            set by [expr {[$box yCenter] / $bin}]
            set clash 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                    if {![dict exists $seen $key]} continue
                    foreach item [dict get $seen $key] {
                        lassign $item x0 y0 x1 y1
                        if {[$box xMax] + $near > $x0 && [$box xMin] - $near < $x1 && [$box yMax] + $near > $y0 && [$box yMin] - $near < $y1} {
                            set clash 1
                        }
                    }
                }
            }
            if {$clash} {
                odb::dbSBox_destroy $box
                incr dropped
            } else {
                dict lappend seen "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
puts "pdn: $dropped M6 to M7 vias dropped beside another of the same net"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage pdn

# Bump feed points for sign-off: a bump every 50 um along each column, and
# under its pad nine points on the three straps, since one point a bump
# would put the whole current through a few square microns of thin M9
# Rows keep a whole pad inside the die, centred in its height: 16 rows at
# y = 31.215 + 50k um on the 812.43 um die
set pad 16.0
set bump_rows [expr {int(floor(($die_h - $pad) / $bump_pitch))}]
set first_row [expr {($die_h - $bump_pitch * $bump_rows) / 2}]
set columns [expr {int(floor(($die_w - $first_column) / $bump_pitch)) + 1}]
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_column + $column * $bump_pitch}]
    set net [expr {($column % 2 == 0) == ($first_net eq "POWER") ? "VDD" : "VSS"}]
    for {set row 0} {$row <= $bump_rows} {incr row} {
        set y [expr {$first_row + $row * $bump_pitch}]
        foreach dx $m9_offsets {
            foreach dy $m9_offsets {
                lappend points($net) [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
}

proc write_sources {file comment} {
    upvar points points
    set out [open $file w]
    puts $out "# $comment"
    puts $out "\[power\]"
    foreach net {VDD VSS} {
        puts $out "sources.$net = \["
        puts $out "    [join $points($net) ",\n    "],"
        puts $out "\]"
    }
    close $out
}
write_sources $build/power_sources.toml "Bump feed points of conv_cluster: 50 um grid, columns alternating from [lindex {VDD VSS} [expr {$first_net ne "POWER"}]] at x = [format %.3f $first_column] um"
puts "pdn: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points under [expr {$columns * ($bump_rows + 1)}] bumps"

# Landings of the M7 straps on each tile's M6 pins, in the tile's own frame:
# the tile's IR analysis is fed there and nowhere else
set landing_sets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    set transform [$inst getTransform]
    set inverse [$inst getTransform]
    $inverse invert
    set found {}
    foreach net {VDD VSS} {
        set pins {}
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        set list {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} continue
                    set point [odb::Point [$box xCenter] [expr {($y0 + $y1) / 2}]]
                    $inverse apply $point
                    lappend list [format {["M6", %.3f, %.3f]} [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]]
                }
            }
        }
        dict set found $net [lsort -dictionary $list]
    }
    lappend landing_sets [$inst getName] $found
}
set reference [lindex $landing_sets 1]
foreach {name found} $landing_sets {
    if {$found ne $reference} {
        error "pdn: the M7 landings on $name differ from those on [lindex $landing_sets 0]"
    }
}
set points(VDD) [dict get $reference VDD]
set points(VSS) [dict get $reference VSS]
write_sources $build/conv_tile_power_sources.toml "Landings of the cluster's M7 straps on the tile's M6 supply pins, in the tile's frame, the same on all [expr {[llength $landing_sets] / 2}] tiles"
puts "pdn: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS landings on each tile"
