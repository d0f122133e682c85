# L outline of a hardened tile, read from its abstract

# The abstract is a rectangle in LEF, so the notch is found as the largest
# empty rectangle anchored at one corner of the master: empty of every
# obstruction and pin shape on the routing layers. Returns
# {corner width height} in microns in the master's own frame, with corner one
# of ll lr ul ur, or an empty list when no corner is empty.
proc tile_notch {master} {
    global tile_notch_known
    set key [$master getName]
    if {[info exists tile_notch_known($key)]} {
        return $tile_notch_known($key)
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    set shapes {}
    foreach obs [$master getObstructions] {
        if {[[$obs getTechLayer] getType] eq "ROUTING"} {
            lappend shapes [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Distances of each shape from a corner, in database units. A rectangle
    # of width nx at the corner is empty up to the least dy of the shapes
    # with dx < nx, so one pass over the shapes sorted by dx finds the best.
    set best {}
    set best_area 0
    set w [$master getWidth]
    set h [$master getHeight]
    foreach corner {ll lr ul ur} {
        set near {}
        foreach s $shapes {
            lassign $s x0 y0 x1 y1
            set dx [expr {[string index $corner 1] eq "l" ? $x0 : $w - $x1}]
            set dy [expr {[string index $corner 0] eq "l" ? $y0 : $h - $y1}]
            lappend near [list [expr {max($dx, 0)}] [expr {max($dy, 0)}]]
        }
        lappend near [list $w 0]
        set ny $h
        foreach n [lsort -integer -index 0 $near] {
            lassign $n nx dy
            if {$nx > 0 && $nx < $w && $ny < $h && $nx * $ny > $best_area} {
                set best_area [expr {$nx * $ny}]
                set best [list $corner [expr {$nx / double($units)}] [expr {$ny / double($units)}]]
            }
            set ny [expr {min($ny, $dy)}]
        }
    }
    set tile_notch_known($key) $best
    return $best
}

# Notch corner after placing the master in an orientation (R0, MY, MX, R180)
proc notch_corner_placed {corner orient} {
    set vertical [string index $corner 0]
    set horizontal [string index $corner 1]
    if {$orient in {MY R180}} {
        set horizontal [expr {$horizontal eq "l" ? "r" : "l"}]
    }
    if {$orient in {MX R180}} {
        set vertical [expr {$vertical eq "l" ? "u" : "l"}]
    }
    return $vertical$horizontal
}

# Boxes {x0 y0 x1 y1} in microns, die frame, that make up the L of a placed
# tile instance: its bounding box less the notch, as two rectangles.
proc tile_l_boxes {inst} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [tile_notch [$inst getMaster]] corner notch_w notch_h
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set y0 [expr {[$box yMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    set placed [notch_corner_placed $corner [$inst getOrient]]
    set bottom [expr {[string index $placed 0] eq "l"}]
    set left [expr {[string index $placed 1] eq "l"}]
    if {$bottom} {
        set full [list $x0 [expr {$y0 + $notch_h}] $x1 $y1]
        set strip_y [list $y0 [expr {$y0 + $notch_h}]]
    } else {
        set full [list $x0 $y0 $x1 [expr {$y1 - $notch_h}]]
        set strip_y [list [expr {$y1 - $notch_h}] $y1]
    }
    if {$left} {
        set strip [list [expr {$x0 + $notch_w}] [lindex $strip_y 0] $x1 [lindex $strip_y 1]]
    } else {
        set strip [list $x0 [lindex $strip_y 0] [expr {$x1 - $notch_w}] [lindex $strip_y 1]]
    }
    return [list $full $strip]
}

# The notch of a placed tile instance as one box in the die frame
proc tile_notch_box {inst} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [tile_notch [$inst getMaster]] corner notch_w notch_h
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set y0 [expr {[$box yMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    set placed [notch_corner_placed $corner [$inst getOrient]]
    if {[string index $placed 0] eq "l"} {
        set ny0 $y0
        set ny1 [expr {$y0 + $notch_h}]
    } else {
        set ny0 [expr {$y1 - $notch_h}]
        set ny1 $y1
    }
    if {[string index $placed 1] eq "l"} {
        set nx0 $x0
        set nx1 [expr {$x0 + $notch_w}]
    } else {
        set nx0 [expr {$x1 - $notch_w}]
        set nx1 $x1
    }
    return [list $nx0 $ny0 $nx1 $ny1]
}
