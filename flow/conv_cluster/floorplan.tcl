# Cluster floorplan: tiles, pockets, south strip and pins

set cluster_from netlist
source flow/conv_cluster/setup.tcl
source flow/lib/scan.tcl
source flow/conv_cluster/scan_chains.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc um {value} {
    global units
    expr {round($value * $units)}
}

# Tiles and their notch
set tiles {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_tile$index]
    if {$inst eq "NULL"} {
        error "floorplan: instance u_tile$index not found"
    }
    lappend tiles $inst
}
set master [[lindex $tiles 0] getMaster]
set tile_w [expr {[$master getWidth] / double($units)}]
set tile_h [expr {[$master getHeight] / double($units)}]
set notch [tile_notch $master]
if {![llength $notch]} {
    error "floorplan: the abstract of [$master getName] has no empty corner"
}
lassign $notch notch_corner notch_w notch_h
puts "floorplan: tile [format %.3f $tile_w] x [format %.3f $tile_h] um, notch [format %.3f $notch_w] x [format %.3f $notch_h] um at corner $notch_corner"

# Orientations that turn the notch to the spine and the south edge
foreach {column wanted} {left lr right ll} {
    foreach orient {R0 MY MX R180} {
        if {[notch_corner_placed $notch_corner $orient] eq $wanted} {
            set orientation($column) $orient
            break
        }
    }
}
puts "floorplan: left column $orientation(left), right column $orientation(right)"

# Sizes, derived in the cluster floorplan document
set spine [snap 11.988 $site_width]
set channel [snap 4.32 $row_height]
set strip [snap 20.25 $row_height]
set margin_x [snap 1.08 $site_width]
set margin_top [snap 0.54 $row_height]
set halo_x 1.08
set halo_y 0.54

set x_left $margin_x
set x_right [snap [expr {$x_left + $tile_w + $spine}] $site_width]
set row_pitch [snap [expr {$tile_h + $channel}] $row_height]
set die_w [snap [expr {$x_right + $tile_w + $margin_x}] $site_width]
set die_h [snap [expr {$strip + 3 * $row_pitch + $tile_h + $margin_top}] $row_height]

# Tiles on the cluster's tracks: the notch's M5 pins (north edge) on M5
# tracks and its M4 pins (east edge) on M4 tracks, as they stand on the
# tile's own tracks. Each column moves towards the spine, so the spine only
# narrows. The right column's notch edge also keeps off the edges of the
# global router's 0.57 um cells: where the edge ran 0.12 um from one, the
# router saw no room at the edge's pins and overflowed along it.
proc pin_center {master layer} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                }
            }
        }
    }
    error "floorplan: [$master getName] has no pin on $layer"
}

proc to_track {value offset pitch direction} {
    set steps [expr {($value - $offset) / $pitch}]
    set target [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {($target - $steps) * $pitch}
}

set gcell 0.57
lassign [pin_center $master M5] m5_x m5_y
lassign [pin_center $master M4] m4_x m4_y
set m5_x [expr {$m5_x / $units}]
set m4_y [expr {$m4_y / $units}]
set x_left [expr {$x_left + [to_track [expr {$x_left + $tile_w - $m5_x}] 0.012 0.048 1]}]
set x_right [expr {$x_right + [to_track [expr {$x_right + $m5_x}] 0.012 0.048 -1]}]
set best inf
foreach step {0 1 2 3 4 5 6 7 8 9 10 11} {
    set x [expr {$x_right - 0.048 * $step}]
    set edge [expr {$x + $notch_w}]
    set off_middle [expr {abs(($edge / $gcell - floor($edge / $gcell)) - 0.5)}]
    if {$off_middle < $best} {
        set best $off_middle
        set right_x $x
    }
}
set x_right $right_x
set y_shift [to_track [expr {$strip + $m4_y}] 0.012 0.048 1]

set spine_x0 [expr {$x_left + $tile_w}]
set spine_x1 $x_right
puts "floorplan: die [format %.3f $die_w] x [format %.3f $die_h] um, spine [format %.3f [expr {$spine_x1 - $spine_x0}]] um, channels [format %.3f [expr {$row_pitch - $tile_h}]] um"

# The core stops a row short of the south and north edges, so that no rail
# or strap of the grid reaches past the die
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list 0 $row_height $die_w [expr {$die_h - $row_height}]] -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl
cluster_layers

# Tile rows: tiles 0 to 3 up the left column, tiles 4 to 7 down the right
for {set index 0} {$index < 8} {incr index} {
    if {$index < 4} {
        set row $index
        set x $x_left
        set orient $orientation(left)
    } else {
        set row [expr {7 - $index}]
        set x $x_right
        set orient $orientation(right)
    }
    set y [expr {$strip + $y_shift + $row * $row_pitch}]
    set tile_y($row) $y
    place_macro -macro_name u_tile$index -location [list $x $y] -orientation $orient -exact
    [lindex $tiles $index] setPlacementStatus FIRM
}

# Rows are cut around the L of each tile, not its bounding box, so the
# notches keep their rows for the spine stages
set blocked {}
foreach inst $tiles {
    foreach box [tile_l_boxes $inst] {
        lassign $box x0 y0 x1 y1
        lappend blocked [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    }
}

# Plain channels keep no rows outside the pockets: their rails would have no
# strap to reach, and nothing of the top belongs there
set pocket_x0 [expr {$spine_x0 - $notch_w}]
set pocket_x1 [expr {$spine_x1 + $notch_w}]
for {set row 1} {$row < 4} {incr row} {
    set y0 [expr {$tile_y($row) - $channel}]
    set y1 $tile_y($row)
    lappend blocked [list 0 $y0 $pocket_x0 $y1] [list $pocket_x1 $y0 $die_w $y1]
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set ry0 [expr {[$box yMin] / double($units)}]
    set ry1 [expr {[$box yMax] / double($units)}]
    set spans [list [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]]
    foreach cut $blocked {
        lassign $cut x0 y0 x1 y1
        if {$y1 <= $ry0 || $y0 >= $ry1} continue
        set left_spans {}
        foreach span $spans {
            lassign $span s0 s1
            if {$x1 <= $s0 || $x0 >= $s1} {
                lappend left_spans $span
                continue
            }
            if {$x0 > $s0} {
                lappend left_spans [list $s0 $x0]
            }
            if {$x1 < $s1} {
                lappend left_spans [list $x1 $s1]
            }
        }
        set spans $left_spans
    }
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
        lassign $span s0 s1
        set s0 [snap $s0 $site_width]
        set count [expr {int(floor(($s1 - $s0) / $site_width + 1e-6))}]
        if {$count < 10} continue
        odb::dbRow_create $block ${name}_$piece $site [um $s0] $origin_y $orient HORIZONTAL $count [$site getWidth]
        incr piece
    }
}

# The spine between pockets keeps its rows for the clock trunk, but no other
# cell. Slew repair had put a buffer there on nearly every one of the 590
# nets that run from one pocket to the next, and the spine's M3, M5 and M7
# tracks could not carry both those buffers' wires and the nets: the global
# route overflowed into the tiles. With the cells in the pockets, the nets
# leave a pocket across its whole width and run up over the tiles on M7.
for {set row 0} {$row < 4} {incr row} {
    set y0 [expr {$tile_y($row) + $notch_h}]
    set y1 [expr {$row < 3 ? $tile_y([expr {$row + 1}]) - $channel : $die_h}]
    spine_blockage $spine_x0 $y0 $spine_x1 $y1
}

# Scan flops in place of every plain flop, before the regions take their
# members by name
puts "floorplan: [scan_swap scan_en] flops swapped for scan flops"

# Pockets: the two facing notches, the spine between them and the channel
# below, for the load and merge stages of that tile row
for {set row 0} {$row < 4} {incr row} {
    set y0 [expr {$row == 0 ? $strip : $tile_y($row) - $channel}]
    set y1 [expr {$tile_y($row) + $notch_h}]
    set pocket($row) [list $pocket_x0 $y0 $pocket_x1 $y1]
}
set south_strip [list [expr {$spine_x0 - 80}] 0 [expr {$spine_x1 + 80}] $strip]

proc stage_cells {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
            lappend found $inst
        }
    }
    return $found
}

proc make_region {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    $region setRegionType INCLUSIVE
    foreach inst $members {
        $region addInst $inst
    }
    puts "floorplan: region $name [format {%.2f %.2f %.2f %.2f} {*}$box] holds [llength $members] cells"
}

# Each pocket in two halves, split at the spine's middle. The load stage
# takes the left half, with its copy of the beat for the right tile in the
# right half, and the merge stage the right half. Each bus then comes down
# the band on its own side of the spine, and each copy of the load beat
# stands at its tile's pins. The merge stage's queue for the left tile stays
# with the grant logic: placed at the left tile's pins, its fill level ran
# across the spine into the 260-bit select, 435 ps over the period on the
# global routes.
set spine_middle [expr {($spine_x0 + $spine_x1) / 2.0}]
for {set row 0} {$row < 4} {incr row} {
    set load [stage_cells "gen_row\[$row\].u_load"]
    set merge [stage_cells "gen_row\[$row\].u_merge"]
    if {![llength $load] || ![llength $merge]} {
        error "floorplan: no cells of the spine stages of row $row"
    }
    set left_members {}
    set right_members $merge
    foreach inst $load {
        if {[string match "*.u_load.right_copy*" [string map {\\ {}} [$inst getName]]]} {
            lappend right_members $inst
        } else {
            lappend left_members $inst
        }
    }
    if {[llength $right_members] == [llength $merge]} {
        error "floorplan: row $row has no right-hand copy of the load beat"
    }
    lassign $pocket($row) x0 y0 x1 y1
    make_region pocket_${row}_left [list $x0 $y0 $spine_middle $y1] $left_members
    make_region pocket_${row}_right [list $spine_middle $y0 $x1 $y1] $right_members
}
make_region south_strip $south_strip [concat [stage_cells u_ingress] [stage_cells u_egress]]

# Unnamed cells on a tile's data nets, such as the inverter that turns a
# notch flop's QN for both tiles of a row and the next stage, join the
# pocket of that tile's row first. By their neighbours alone they could
# land a pocket away, and the tiles' beats then ran up the spine and back.
set joined 0
for {set index 0} {$index < 8} {incr index} {
    set row [expr {$index < 4 ? $index : 7 - $index}]
    set region [$block findRegion pocket_${row}_[expr {$index < 4 ? "left" : "right"}]]
    foreach iterm [[lindex $tiles $index] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {core_clk ring_clk}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set master [$inst getMaster]
            if {![$master isCore] || [$master getType] ne "CORE" || [$inst getRegion] ne "NULL"} continue
            if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
            $region addInst $inst
            incr joined
        }
    }
}
puts "floorplan: $joined cells on the tiles' data nets join their rows' pockets"

# Synthesis names only the registers, and the placer keeps every cell that
# is not a region's member out of the region. So each unnamed cell joins the
# region that most of its neighbours belong to, a level of logic a pass;
# nets of the clocks, the scan enable and other wide fan-outs take no part.
for {set pass 0} {$pass < 6} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst getRegion] ne "NULL" || [$master getType] ne "CORE"} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
            foreach other [$net getITerms] {
                set region [[$other getInst] getRegion]
                if {$region ne "NULL"} {
                    dict incr votes [$region getName]
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
            lappend joined $inst $best
        }
    }
    foreach {inst name} $joined {
        [$block findRegion $name] addInst $inst
    }
    puts "floorplan: pass $pass, [expr {[llength $joined] / 2}] cells join a region by their nets"
}
foreach region [$block getRegions] {
    puts "floorplan: region [$region getName] holds [llength [$region getRegionInsts]] cells"
}

# Pins: streams and the core clock on the south edge, beside the spine foot;
# ring, scan and the ring clock on the west edge, inside the south strip but
# for the scan pins of tile rows 1 to 3
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -dictionary -unique $names
}

# Pins on the tracks of their layer (M4 and M5: 0.048 um from 0.012)
proc on_track {value} {
    expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}

set spine_mid [expr {($spine_x0 + $spine_x1) / 2}]
set pin_pitch 0.192
place_pin -pin_name core_clk -layer M5 -location [list [on_track $spine_mid] 0] -force_to_die_boundary

set load_ports [port_names {ld_*}]
set x [on_track [expr {$spine_mid - 2.0 - $pin_pitch * [llength $load_ports]}]]
foreach name $load_ports {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

set result_ports [concat [port_names {res_* core_rst_n}]]
set x [on_track [expr {$spine_mid + 2.0}]]
foreach name $result_ports {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

set west_ports [concat [port_names {ring_* scan_en}] [place_scan_pins $pin_pitch]]
set y [on_track [expr {($strip - 0.384 * [llength $west_ports]) / 2}]]
foreach name $west_ports {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + 0.384}]
}

# Taps at both ends of every row and every 25 um between, so that each cell
# lies within the kit's 30 um of a tap in its own row. The tap command of
# the placer filled only one row in seven here, and the one that also cuts
# rows would cut them around the tiles' bounding boxes, notches included.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[lindex $kit_vts 0]]
set tap_width [$tap_master getWidth]
set tap_pitch [um 25]
set taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [expr {[$box xMax] - $tap_width}]
    set steps [expr {max(1, int(ceil(double($x1 - $x0) / $tap_pitch)))}]
    set site_w [$site getWidth]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set x [expr {$x0 + (($x - $x0) / $site_w) * $site_w}]
        set tap [odb::dbInst_create $block $tap_master TAP_[$row getName]_$step]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr taps
    }
}
puts "floorplan: $taps taps"

save_stage floorplan
