# Spine stages in the pockets: packing by script and fixing in the notches

# Row pieces of a box, with the free spans left beside fixed cells
proc free_spans {box} {
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && [[$inst getMaster] isCore]} {
            lappend fixed [$inst getBBox]
        }
    }
    set spans {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] >= $x1 || [$rbox xMax] <= $x0 || [$rbox yMin] < $y0 || [$rbox yMax] > $y1} continue
        set pieces [list [list [expr {max([$rbox xMin], $x0)}] [expr {min([$rbox xMax], $x1)}]]]
        foreach cell $fixed {
            if {[$cell yMin] >= [$rbox yMax] || [$cell yMax] <= [$rbox yMin]} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece s0 s1
                if {[$cell xMax] <= $s0 || [$cell xMin] >= $s1} {
                    lappend cut $piece
                    continue
                }
                if {[$cell xMin] > $s0} {
                    lappend cut [list $s0 [$cell xMin]]
                }
                if {[$cell xMax] < $s1} {
                    lappend cut [list [$cell xMax] $s1]
                }
            }
            set pieces $cut
        }
        lappend spans [list $row [$rbox yMin] [$rbox xMin] $pieces]
    }
    return $spans
}

# Legalises cells into the rows of a box, each at the free place nearest to
# its target centre, taken in order of x. Items are {inst x y} in dbu.
# Every packed cell keeps two free sites to its right. Packed edge to edge,
# the pockets' cells left the router no room to reach their pins, and it
# stalled at 50,000 markers in the pockets and beside the spine.
set pack_padding 2

proc pack_cells {box items} {
    global pack_padding
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set rows [free_spans $box]
    set order {}
    foreach item $items {
        lassign $item inst x y
        lappend order [list $inst $x $y [expr {[[$inst getMaster] getWidth] + $pack_padding * $site_width}]]
    }
    foreach item [lsort -integer -index 1 $order] {
        lassign $item inst tx ty width
        set best {}
        set best_cost inf
        set index 0
        foreach row $rows {
            lassign $row dbrow ry rx0 pieces
            set dy [expr {abs($ry - $ty)}]
            if {$dy < $best_cost} {
                set piece_index 0
                foreach piece $pieces {
                    lassign $piece s0 s1
                    if {$s1 - $s0 >= $width} {
                        set x [expr {$rx0 + round(($tx - $width / 2 - $rx0) / double($site_width)) * $site_width}]
                        set x [expr {max($x, $rx0 + int(ceil(($s0 - $rx0) / double($site_width))) * $site_width)}]
                        if {$x + $width > $s1} {
                            set x [expr {$rx0 + int(floor(($s1 - $width - $rx0) / double($site_width))) * $site_width}]
                        }
                        if {$x >= $s0} {
                            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                            if {$cost < $best_cost} {
                                set best_cost $cost
                                set best [list $index $piece_index $x]
                            }
                        }
                    }
                    incr piece_index
                }
            }
            incr index
        }
        if {![llength $best]} {
            error "place: no room for [$inst getName] in $box"
        }
        lassign $best index piece_index x
        lassign [lindex $rows $index] dbrow ry rx0 pieces
        lassign [lindex $pieces $piece_index] s0 s1
        set split {}
        if {$x > $s0} {
            lappend split [list $s0 $x]
        }
        if {$x + $width < $s1} {
            lappend split [list [expr {$x + $width}] $s1]
        }
        lset rows $index [list $dbrow $ry $rx0 [lreplace $pieces $piece_index $piece_index {*}$split]]
        $inst setOrient [$dbrow getOrient]
        $inst setLocation $x $ry
        $inst setPlacementStatus PLACED
    }
}

# Notches, pockets and the south strip below the tiles, in database units.
# A pocket spans the notches of one tile row and reaches down to the row
# below, or to the strip. The strip is packed as well: repairs stack
# buffers at one pin, and the legaliser spreads such a stack along the
# spine, up to 180 um away.
set notches {}
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set notch [lmap v [tile_notch_box $inst] {ord::microns_to_dbu $v}]
        lappend notches $notch
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list {*}$notch [$box yMax]]
    }
}
set die [[ord::get_db_block] getDieArea]
set pockets {}
set below [$die yMin]
foreach y [lsort -integer [dict keys $rows]] {
    set pair [dict get $rows $y]
    set x0 [tcl::mathfunc::min {*}[lmap n $pair {lindex $n 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap n $pair {lindex $n 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap n $pair {lindex $n 3}]]
    if {[llength $pockets]} {
        lappend pockets [list $x0 $below $x1 $y1]
    } else {
        set strip [list [$die xMin] [$die yMin] [$die xMax] [expr {$y - 1}]]
        lappend pockets [list $x0 $y $x1 $y1]
    }
    set below [tcl::mathfunc::max {*}[lmap n $pair {lindex $n 4}]]
}
set packed_areas [concat $pockets [list $strip]]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Every movable cell whose centre lies in a pocket or the strip is packed
# there, and fixed where it stands in a notch, since the legaliser would move
# it out of the tile's bounding box. Taps stay fixed throughout.
proc settle_pockets {} {
    global packed_areas notches
    set block [ord::get_db_block]
    set index 0
    foreach pocket $packed_areas {
        set items {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "LOCKED"} continue
            if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
            set box [$inst getBBox]
            if {[inside [$box xCenter] [$box yCenter] $pocket]} {
                lappend items [list $inst [$box xCenter] [$box yCenter]]
            }
        }
        pack_cells $pocket $items
        set fixed 0
        set area 0
        foreach item $items {
            set inst [lindex $item 0]
            set cell [$inst getBBox]
            foreach notch $notches {
                if {[inside [$cell xMin] [$cell yMin] $notch] && [inside [$cell xMax] [$cell yMax] $notch]} {
                    $inst setPlacementStatus FIRM
                    incr fixed
                    set area [expr {$area + [$cell getDX] * [$cell getDY] / 1e6}]
                    break
                }
            }
        }
        set name [expr {$index < 4 ? "pocket $index" : "south strip"}]
        puts [format "place: %s, %d cells, %d of them fixed in the notches (%.1f um2)" $name [llength $items] $fixed $area]
        incr index
    }
}

# Repairs may size and buffer the notch cells, so they are freed before and
# settled again after
proc free_pockets {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] eq "FIRM" && [$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
            $inst setPlacementStatus PLACED
        }
    }
}
