# Pad height of the SRAM grid's vias on the SRAM supply pins

# Every block via of the supply nets whose lower layer is LAYER and which
# stands on a macro gets its pad on LAYER cut to HEIGHT (um) across the
# layer's direction, centred on its cuts. The cuts and the upper shape stay,
# unless PLACE is "track": the whole via then moves across the layer onto
# the nearest routing track of LAYER, so that a pad one track wide lies on
# the track grid. Each changed via becomes a new via of its own name, so
# that a level above, whose GDS merge keeps its own cell of a via name that
# it shares, cannot bring back the old pad. A pad never grows and never
# leaves the span of the old one: the kit's SRAM abstract puts signal pins
# 24 nm from the supply pins, which the old pads already fill.
proc eco_pad_height {layer height {place centred}} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set cut_layer [$tech_layer getUpperLayer]
    set dbu [$block getDefUnits]
    set size [expr {round($height * $dbu)}]
    set across_x [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    if {$place ni {centred track}} {
        error "eco_pad_height: unknown pad place $place"
    }

    # The V4 enclosure of the kit: 11 nm on two opposite sides, none needed on the others
    set enclosure_min [expr {round(0.011 * $dbu)}]

    # Tracks across the layer
    if {$place eq "track"} {
        set grid [$block findTrackGrid $tech_layer]
        if {$across_x} {
            lassign [$grid getGridPatternX 0] track_origin track_count track_step
        } else {
            lassign [$grid getGridPatternY 0] track_origin track_count track_step
        }
    }

    # Macro footprints
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Pads on macros, by via
    set found {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || [$via getBottomLayer] ne $tech_layer} continue
                lassign [$sbox getViaXY] x y
                foreach macro $macros {
                    lassign $macro x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        dict lappend found [$via getName] [list $swire $sbox $x $y]
                        break
                    }
                }
            }
        }
    }

    set changed 0
    dict for {name uses} $found {
        set via [$block findVia $name]
        set pad {}
        set cuts {}
        foreach box [$via getBoxes] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box getTechLayer] eq $tech_layer} {
                set pad $rect
            } elseif {[$box getTechLayer] eq $cut_layer} {
                lappend cuts $rect
            }
        }
        lassign $pad px0 py0 px1 py1
        set old_px0 $px0
        set old_py0 $py0
        set old_size [expr {$across_x ? $px1 - $px0 : $py1 - $py0}]
        if {$old_size <= $size && $place eq "centred"} {
            puts [format "eco_pad_height: %d pads of %s left at %.3f um" [llength $uses] $name [expr {double($old_size) / $dbu}]]
            continue
        }

        # New pad, centred on the cuts
        set low inf
        set high -inf
        foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            set low [expr {min($low, $across_x ? $cx0 : $cy0)}]
            set high [expr {max($high, $across_x ? $cx1 : $cy1)}]
        }
        if {($low + $high - $size) % 2} {
            error "eco_pad_height: a $layer pad of [format %.3f $height] um cannot be centred on the cuts of $name"
        }
        set start [expr {($low + $high - $size) / 2}]
        set end [expr {$start + $size}]
        if {$across_x} {
            set pad [list $start $py0 $end $py1]
        } else {
            set pad [list $px0 $start $px1 $end]
        }

        # Enclosure of every cut
        lassign $pad px0 py0 px1 py1
        foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            set along_x [expr {min($cx0 - $px0, $px1 - $cx1)}]
            set along_y [expr {min($cy0 - $py0, $py1 - $cy1)}]
            if {min($along_x, $along_y) < 0 || max($along_x, $along_y) < $enclosure_min} {
                error "eco_pad_height: a $layer pad of [format %.3f $height] um encloses the cuts of $name by $along_x and $along_y database units"
            }
        }

        # Via of the new height
        set new_name [format "%s_%s_%d" $name $layer $size]
        set new_via [$block findVia $new_name]
        if {$new_via eq "NULL"} {
            set new_via [odb::dbVia_create $block $new_name]
            foreach box [$via getBoxes] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box getTechLayer] eq $tech_layer} {
                    set rect $pad
                }
                odb::dbBox_create $new_via [$box getTechLayer] {*}$rect
            }
        }

        set moves {}
        foreach use $uses {
            lassign $use swire sbox x y
            set shift 0
            if {$place eq "track"} {
                set centre [expr {($across_x ? $x : $y) + ($low + $high) / 2}]
                set tracks_off [expr {double($centre - $track_origin) / $track_step}]
                if {abs($tracks_off - floor($tracks_off) - 0.5) < 1e-9} {
                    error "eco_pad_height: the cuts of $name at $x $y lie midway between two $layer tracks"
                }
                set index [expr {round($tracks_off)}]
                if {$index < 0 || $index >= $track_count} {
                    error "eco_pad_height: the cuts of $name at $x $y lie off the $layer tracks"
                }
                set track [expr {$track_origin + $index * $track_step}]
                set shift [expr {$track - $centre}]
                set old_low [expr {$across_x ? $x + $old_px0 : $y + $old_py0}]
                set old_high [expr {$old_low + $old_size}]
                set new_low [expr {$track - $size / 2}]
                if {$new_low < $old_low || $new_low + $size > $old_high} {
                    error "eco_pad_height: a $layer pad of [format %.3f $height] um on the track at $track leaves the old pad of $name at $x $y"
                }
                if {$across_x} {
                    set x [expr {$x + $shift}]
                } else {
                    set y [expr {$y + $shift}]
                }
            }
            dict incr moves $shift
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $new_via $x $y $shape
            incr changed
        }
        puts [format "eco_pad_height: %d pads of %s on macros now %.3f um across on %s, as via %s" \
            [llength $uses] $name $height $layer $new_name]
        if {$place eq "track"} {
            dict for {shift count} $moves {
                puts [format "eco_pad_height: %d vias of %s moved %.3f um onto the nearest %s track" $count $new_name [expr {double($shift) / $dbu}] $layer]
            }
        }
    }
    puts "eco_pad_height: $changed pads changed"
    return $changed
}
