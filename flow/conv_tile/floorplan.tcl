# conv_tile floorplan: L-shaped tile in a rectangular die
#
# Lanes stand in two arms along the north and south edges. Each activation
# bank stands upright, 42 um deep from its edge, because the kit's macros
# have their pins on M4 at the left edge and turned by 90 degrees they could
# only be reached through the macro. Lanes pair up, the two banks of a pair
# facing each other across their multiply-accumulate area, 25 um of edge a
# lane. The weight banks stand on the notch and face each other across the
# brick registers, and the psum banks stand beside the reflex corner.
#
# Width: four lanes of 25 um in the south arm, a 16 um channel that holds the
# result port registers (rows under 14 um get no taps, and the bank's halo
# takes 1 um), and the 40 um wide notch: 100 + 16 + 40 = 156 um.
# Height: the routed tile's cells plus the twelve SRAMs fill 52% of the L.
# Taps, the clock tree and repair add about 12% to the cell area of the scan
# netlist (a routed tile grew from 6,513 to 7,276 um2, taps included), so
# the L is sized for the scan netlist's cells times 1.12.

source flow/conv_tile/setup.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_verilog $build/synth/conv_tile.v
link_design conv_tile
read_sdc $sdc

set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
set site_width 0.054
set row_height 0.270
set m4_pitch 0.048

# Macros by master
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

proc lane_of {inst} {
    regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    return $lane
}

set activation [lsort -command {apply {{a b} {expr {[lane_of $a] - [lane_of $b]}}}} \
    [macros_of fakeram7_256x32]]
set weight [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [macros_of fakeram_256x128]]
set psum [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [macros_of fakeram_256x64]]
set lanes [llength $activation]
puts "floorplan: $lanes activation banks, [llength $weight] weight banks, [llength $psum] psum banks"

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size [lindex $activation 0]] bank_width bank_depth
lassign [master_size [lindex $weight 0]] weight_width weight_height
lassign [master_size [lindex $psum 0]] psum_width psum_height

# Area to place: cells as they will be after the scan swap, and the SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set twin [kit_scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
set utilization 0.52
set lane_pitch 25.0
# The notch is 70 um tall: the cluster's pockets run the stages' east-west
# wires in their own rows, and at 40 um, with the tile solid below M6, the
# cluster's global route overflowed on 7,200 gcell edges
set notch_w 40.0
set notch_h 70.0
set channel 16.0
set arm_lanes [expr {($lanes + 1) / 2}]
set arm [expr {$arm_lanes * $lane_pitch}]
set width [expr {ceil(($arm + $channel + $notch_w) / $site_width) * $site_width}]
set growth 1.12
set l_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set height [expr {($l_area + $notch_w * $notch_h) / $width}]

# The weight banks must clear the notch, and the psum banks fit between the
# arms, with their 1 um halos
set least [expr {max($weight_height + $notch_h, 2 * $bank_depth + $psum_height) + 2.0}]
if {$height < $least} {
    puts [format "floorplan: warning: %.1f um high for 52%%, raised to %.1f um" $height $least]
    set height $least
}
set height [expr {ceil($height / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, L %.0f um2, die %.3f x %.3f um" \
    $cell_area $macro_area $l_area $width $height]
if {$arm + 2 * $weight_width + $channel > $width} {
    error "floorplan: the weight banks and the north arm do not fit in $width um"
}

# Notch corner. The cluster places the right column R0 and the left column
# MY, so the notch of the tile as drawn faces the spine at the south-west;
# se mirrors the whole floorplan. Positions along x below count from the
# outer edge, the one away from the notch, and die_x turns them into the
# die's frame.
set notch_corner sw

proc die_x {x size} {
    global notch_corner width
    if {$notch_corner eq "sw"} {
        return [expr {round(($width - $x - $size) * 1000.0) / 1000.0}]
    }
    return $x
}

# Orientation of a fakeram whose pin edge faces the notch side or the outer
# edge. Upright, its pins are on its left.
proc facing {side} {
    global notch_corner
    set west [expr {($side eq "notch") == ($notch_corner eq "sw")}]
    return [expr {$west ? "R0" : "MY"}]
}

# Notch box, and its inner vertical edge, which meets the reflex corner
if {$notch_corner eq "sw"} {
    set notch_x0 0.0
    set notch_x1 $notch_w
    set inner_x $notch_x1
    set inward 1
} else {
    set notch_x0 [expr {$width - $notch_w}]
    set notch_x1 $width
    set inner_x $notch_x0
    set inward -1
}

initialize_floorplan -site $kit_site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $kit_dir/openRoad/make_tracks.tcl
stage_settings

# Notch: no cells and no wires of the tile. The obstructions on the two pin
# layers stop 0.1 um short of the edge that carries pins on that layer, which
# leaves the pins their spacing; a strip that thin takes no wire of its layer.
set gap 0.1
create_blockage -region [list $notch_x0 0 $notch_x1 $notch_h]
foreach layer {M1 M2 M3 M6} {
    create_obstruction -region [list $notch_x0 0 $notch_x1 $notch_h] -layer $layer
}
if {$notch_corner eq "sw"} {
    create_obstruction -region [list $notch_x0 0 [expr {$notch_x1 - $gap}] $notch_h] -layer M4
} else {
    create_obstruction -region [list [expr {$notch_x0 + $gap}] 0 $notch_x1 $notch_h] -layer M4
}
create_obstruction -region [list $notch_x0 0 $notch_x1 [expr {$notch_h - $gap}]] -layer M5

# Rows that reach into the notch, or come within a macro's halo of it, stop
# at its inner edge. A row that starts there starts on the site grid, so its
# cells keep the columns of the rows above.
set notch_dbu [expr {round(($notch_h + 1.0) * $dbu)}]
set inner_dbu [expr {round($inner_x * $dbu)}]
foreach row [$db_block getRows] {
    lassign [$row getOrigin] x y
    if {$y >= $notch_dbu} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set end [expr {$x + [$row getSiteCount] * $step}]
    if {$notch_corner eq "sw"} {
        set x [expr {(($inner_dbu + $step - 1) / $step) * $step}]
        set sites [expr {($end - $x) / $step}]
    } else {
        set sites [expr {($inner_dbu - $x) / $step}]
    }
    odb::dbRow_destroy $row
    odb::dbRow_create $db_block $name $site $x $y $orient HORIZONTAL $sites $step
}

# Activation banks: lanes 0 up to the south arm, the rest to the north arm.
# In a pair, the even lane's bank faces the notch side and the odd lane's
# the outer edge, so that both pin edges face the shared multiply-accumulate
# area between them. Banks of neighbouring pairs abut exactly: their
# obstructions cover M1 to M4, and a gap of a few nanometres between them
# breaks the spacing rules.
proc on_grid {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
foreach inst $activation {
    set lane [lane_of $inst]
    set slot [expr {$lane % $arm_lanes}]
    set pair [expr {$slot / 2}]
    if {$lane < $arm_lanes} {
        set y 0
    } else {
        set y [on_grid [expr {$height - $bank_depth}] $m4_pitch]
    }
    if {$slot % 2 == 0} {
        set x [expr {$pair * 2 * $lane_pitch}]
        set orient [facing notch]
    } else {
        set x [expr {($pair + 1) * 2 * $lane_pitch - $bank_width}]
        set orient [facing outer]
    }
    place_macro -macro_name [$inst getName] -location [list [die_x $x $bank_width] $y] -orientation $orient
}

# Weight banks: just above the notch, bank 0 backing onto the arms' column
# and bank 1 onto the notch side's edge, their pin edges facing across the
# brick register channel into which the load port's pins lead
set y [expr {[on_grid [expr {$notch_h + 1.0}] $m4_pitch] + $m4_pitch}]
place_macro -macro_name [[lindex $weight 0] getName] -location [list [die_x $arm $weight_width] $y] \
    -orientation [facing notch]
place_macro -macro_name [[lindex $weight 1] getName] \
    -location [list [die_x [expr {$width - $weight_width}] $weight_width] $y] -orientation [facing outer]

# Psum banks: on the south arm's banks, bank 1 backing onto weight bank 0's
# column and bank 0 turned to face it across the output stage
set y [on_grid $bank_depth $m4_pitch]
if {$y < $bank_depth} {
    set y [expr {$y + $m4_pitch}]
}
set psum_x1 [expr {$arm - $psum_width}]
set psum_x0 [on_grid [expr {$psum_x1 - $channel - 2.0 - $psum_width}] $site_width]
place_macro -macro_name [[lindex $psum 1] getName] -location [list [die_x $psum_x1 $psum_width] $y] \
    -orientation [facing outer]
place_macro -macro_name [[lindex $psum 0] getName] -location [list [die_x $psum_x0 $psum_width] $y] \
    -orientation [facing notch]

foreach inst [concat $activation $weight $psum] {
    $inst setPlacementStatus FIRM
}

# The rows stop one row short of the south and north edges, so that no rail,
# and no stripe that meets a rail, reaches past the die. The macros are
# placed first, since they must lie in the rows' area when they are placed.
set top_row [expr {round(($height - $row_height) * $dbu)}]
foreach row [$db_block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y == 0 || $y >= $top_row} {
        odb::dbRow_destroy $row
    }
}

# Ports on the two notch edges. The load stream enters through the notch's
# north edge on M5 and heads north into the weight channel; the result
# stream, credits, ring, scan, clocks and resets leave through its inner
# vertical edge on M4 into the 16 um channel. Pins start at the reflex
# corner and run away from it, two tracks apart on the north edge and four
# on the inner edge. At two tracks, the inner edge's 291 pins took 28 um,
# and the cluster's router left 2,800 markers beside each pin column (M4
# spacing and V4 cut spacing, with no room to stagger the vias up to M5).
proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { lappend names $name }
    }
    return [lsort -dictionary $names]
}

# A pin under an M5 stripe pair, or within 0.2 um of it, would have no
# track to leave by on its own layer, so M5 pins skip those places (at
# 0.1 um, three pins still left by vias into the strip)
proc under_m5_stripe {x} {
    global m5_stripes
    lassign $m5_stripes offset width spacing pitch
    set into [expr {fmod($x - $offset + 100 * $pitch, $pitch)}]
    set pair [expr {2 * $width + $spacing}]
    return [expr {$into > $pitch - 0.2 - 0.012 || $into < $pair + 0.2 + 0.012}]
}

proc pins_along {names layer x y dx dy size} {
    foreach name $names {
        while {$layer eq "M5" && [under_m5_stripe $x]} {
            set x [expr {$x + $dx}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

set pin_length 0.240
set load_ports {}
foreach pattern {ld_valid ld_kind* ld_addr* ld_lane_mask* ld_data*} {
    lappend load_ports {*}[port_bits $pattern]
}
set side_ports {}
foreach pattern {core_clk core_rst_n ring_clk ring_rst_n res_credit ld_credit res_valid res_last
                 res_data* ring_in* ring_out* scan_en scan_in* scan_out*} {
    lappend side_ports {*}[port_bits $pattern]
}
set x [expr {$inner_x - $inward * 0.5}]
set x [expr {$x - fmod($x, 0.048) + 0.012}]
pins_along $load_ports M5 $x [expr {$notch_h + $pin_length / 2}] [expr {-$inward * 0.096}] 0 [list 0.024 $pin_length]
set y [expr {$notch_h - 0.5 - fmod($notch_h - 0.5, 0.048) + 0.012}]
pins_along $side_ports M4 [expr {$inner_x + $inward * $pin_length / 2}] $y 0 -0.192 [list $pin_length 0.024]

# Pin strips. The cluster sees the tile as solid on M1 to M6 but for a window
# around each pin, so inside a strip as deep as the pins (and a spacing more)
# the tile keeps its own wires off the free tracks between pins and its vias
# off the layers above and below. Both sides then reach a pin only along its
# track, and no via of the tile stands beside a via of the cluster.
proc pin_strip {layer} {
    set block [ord::get_db_block]
    set boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

proc keep_strip {pin_layer across_layers vertical_edge} {
    global dbu pin_length
    set depth [expr {$pin_length + 0.1}]
    set pins [pin_strip $pin_layer]
    if {$vertical_edge} {
        set pins [lsort -real -index 1 $pins]
    } else {
        set pins [lsort -real -index 0 $pins]
    }
    lassign [lindex $pins 0] x0 y0 x1 y1
    set lo [expr {($vertical_edge ? $y0 : $x0) / double($dbu) - 0.1}]
    lassign [lindex $pins end] x0 y0 x1 y1
    set hi [expr {($vertical_edge ? $y1 : $x1) / double($dbu) + 0.1}]

    # Depth of the strip into the tile: the pins of the vertical edge point
    # east or west, those of the notch's north edge north
    global inward
    lassign [lindex $pins 0] x0 y0 x1 y1
    if {$vertical_edge && $inward < 0} {
        set far [expr {$x1 / double($dbu)}]
        set edge [expr {$far - $depth}]
    } elseif {$vertical_edge} {
        set edge [expr {$x0 / double($dbu)}]
        set far [expr {$edge + $depth}]
    } else {
        set edge [expr {$y0 / double($dbu)}]
        set far [expr {$edge + $depth}]
    }
    foreach layer $across_layers {
        if {$vertical_edge} {
            create_obstruction -region [list $edge $lo $far $hi] -layer $layer
        } else {
            create_obstruction -region [list $lo $edge $hi $far] -layer $layer
        }
    }

    # Free tracks between pins, each under an obstruction one wire wide,
    # since a wider obstruction asks three times the spacing. Pins stand on
    # tracks 0.048 um apart.
    set pitch 0.048
    set half 0.012
    set centres {}
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        lappend centres [expr {($vertical_edge ? $y0 + $y1 : $x0 + $x1) / 2.0 / $dbu}]
    }
    set first [expr {[lindex $centres 0] - $pitch}]
    set last [expr {[lindex $centres end] + $pitch}]
    set tracks 0
    set index 0
    for {set track $first} {$track < $last + $half} {set track [expr {$track + $pitch}]} {
        while {$index < [llength $centres] && [lindex $centres $index] < $track - $half} {
            incr index
        }
        if {$index < [llength $centres] && abs([lindex $centres $index] - $track) < $half} continue
        if {$vertical_edge} {
            create_obstruction -region [list $edge [expr {$track - $half}] $far [expr {$track + $half}]] -layer $pin_layer
        } else {
            create_obstruction -region [list [expr {$track - $half}] $edge [expr {$track + $half}] $far] -layer $pin_layer
        }
        incr tracks
    }
    puts "floorplan: [llength $pins] $pin_layer pins, $tracks free tracks, strip [format %.3f $edge] to [format %.3f $far] um"
}
keep_strip M4 {M3 M5} 1
keep_strip M5 {M4 M6} 0

# Rows: none under the macros and the notch, and none too short for a tap
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14

# Scan flops in place of every plain flop
puts "floorplan: [scan_swap scan_en] flops swapped for scan flops"

report_design_area
stage_save $build floorplan
