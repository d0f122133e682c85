# Routing budget of the cluster's pockets and spine band, by region and layer
#
# For each region, each routing layer's tracks are counted across the
# region, less the share of the region that the grid's wires and the tiles'
# obstructions on that layer cover. Demand is each net's pin bounding box
# clipped to the region, split into its horizontal and vertical spans, a
# lower bound on the wire that the net needs there. Written to
# $build/reports/track_budget.csv and printed.

set cluster_from $::env(BUDGET_STAGE)
source flow/conv_cluster/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}

proc um {dbu} {
    global units
    expr {$dbu / double($units)}
}

# Geometry: tiles by row, notches and the spine
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend tiles $inst
    }
}
set notch_boxes {}
foreach inst $tiles {
    lappend notch_boxes [list [$inst getName] {*}[tile_notch_box $inst] [um [[$inst getBBox] yMax]]]
}
set notch_boxes [lsort -real -index 2 $notch_boxes]

# Rows: pairs of notches at the same height, left one first
set regions {}
for {set row 0} {$row < 4} {incr row} {
    set pair [lsort -real -index 1 [lrange $notch_boxes [expr {2 * $row}] [expr {2 * $row + 1}]]]
    lassign [lindex $pair 0] left_name lx0 ly0 lx1 ly1 ltop
    lassign [lindex $pair 1] right_name rx0 ry0 rx1 ry1 rtop
    set spine_x0 $lx1
    set spine_x1 $rx0
    set middle [expr {($spine_x0 + $spine_x1) / 2.0}]
    lappend regions [list "pocket$row spine+-20" [expr {$spine_x0 - 20.0}] $ly0 [expr {$spine_x1 + 20.0}] $ly1]
    lappend regions [list "pocket$row left notch" $lx0 $ly0 $lx1 $ly1]
    lappend regions [list "pocket$row spine" $spine_x0 $ly0 $spine_x1 $ly1]
    lappend regions [list "pocket$row right notch" $rx0 $ry0 $rx1 $ry1]
    if {$row < 3} {
        set next [lindex $notch_boxes [expr {2 * $row + 2}]]
        set band_y1 [lindex $next 2]
        lappend regions [list "band$row-[expr {$row + 1}] 40um" [expr {$middle - 20.0}] $ly1 [expr {$middle + 20.0}] $band_y1]
        lappend regions [list "band$row-[expr {$row + 1}] spine" $spine_x0 $ly1 $spine_x1 $band_y1]
    }
}

# Blocked shapes on each layer: special wires and the tiles' obstructions
foreach layer $layers {
    set blocked($layer) {}
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {[info exists blocked($name)]} {
                lappend blocked($name) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
}
foreach inst $tiles {
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set name [$layer getName]
        if {![info exists blocked($name)]} continue
        set rect [$box getBox]
        $transform apply $rect
        lappend blocked($name) [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    }
}

# Area of the union of boxes inside a region, by a sweep over x
proc covered {boxes x0 y0 x1 y1} {
    set clipped {}
    set edges {}
    foreach box $boxes {
        lassign $box a b c d
        set a [expr {max($a, $x0)}]
        set b [expr {max($b, $y0)}]
        set c [expr {min($c, $x1)}]
        set d [expr {min($d, $y1)}]
        if {$c <= $a || $d <= $b} continue
        lappend clipped [list $a $b $c $d]
        lappend edges $a $c
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set sx0 [lindex $edges $i]
        set sx1 [lindex $edges [expr {$i + 1}]]
        set spans {}
        foreach box $clipped {
            lassign $box a b c d
            if {$a <= $sx0 && $c >= $sx1} {
                lappend spans [list $b $d]
            }
        }
        set length 0.0
        set end -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span b d
            if {$b > $end} {
                set length [expr {$length + $d - $b}]
                set end $d
            } elseif {$d > $end} {
                set length [expr {$length + $d - $end}]
                set end $d
            }
        }
        set area [expr {$area + $length * ($sx1 - $sx0)}]
    }
    return $area
}

# Net spans clipped to each region, cells and pins inside it
foreach region $regions {
    set name [lindex $region 0]
    set demand_h($name) 0.0
    set demand_v($name) 0.0
    set net_count($name) 0
    set cell_count($name) 0
    set pin_count($name) 0
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs [um $x]
        lappend ys [um $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $xs] < 2} continue
    set nx0 [tcl::mathfunc::min {*}$xs]
    set nx1 [tcl::mathfunc::max {*}$xs]
    set ny0 [tcl::mathfunc::min {*}$ys]
    set ny1 [tcl::mathfunc::max {*}$ys]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$nx1 < $x0 || $nx0 > $x1 || $ny1 < $y0 || $ny0 > $y1} continue
        incr net_count($name)
        set demand_h($name) [expr {$demand_h($name) + max(0.0, min($nx1, $x1) - max($nx0, $x0))}]
        set demand_v($name) [expr {$demand_v($name) + max(0.0, min($ny1, $y1) - max($ny0, $y0))}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        incr cell_count($name)
        incr pin_count($name) [llength [$inst getITerms]]
    }
}

# Table
file mkdir $build/reports
set out [open $build/reports/track_budget.csv w]
puts $out "region,x0,y0,x1,y1,layer,direction,tracks,blocked_pct,free_tracks,nets,cells,pins,demand_tracks_h,demand_tracks_v"
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set free_h 0.0
    set free_v 0.0
    foreach layer $layers {
        set tech_layer [$tech findLayer $layer]
        set pitch [um [$tech_layer getPitch]]
        set direction [$tech_layer getDirection]
        set across [expr {$direction eq "HORIZONTAL" ? $height : $width}]
        set tracks [expr {floor($across / $pitch)}]
        set blocked_share [expr {[covered $blocked($layer) $x0 $y0 $x1 $y1] / ($width * $height)}]
        set free [expr {$tracks * (1.0 - $blocked_share)}]
        if {$direction eq "HORIZONTAL"} {
            set free_h [expr {$free_h + $free}]
        } else {
            set free_v [expr {$free_v + $free}]
        }
        puts $out [format "%s,%.2f,%.2f,%.2f,%.2f,%s,%s,%.0f,%.1f,%.0f,%d,%d,%d,%.0f,%.0f" $name $x0 $y0 $x1 $y1 $layer \
            [string index $direction 0] $tracks [expr {100.0 * $blocked_share}] $free \
            $net_count($name) $cell_count($name) $pin_count($name) \
            [expr {$demand_h($name) / $width}] [expr {$demand_v($name) / $height}]]
    }
    set need_h [expr {$demand_h($name) / $width}]
    set need_v [expr {$demand_v($name) / $height}]
    puts [format "%-24s %6.1f x %5.1f um  nets %5d cells %5d pins %6d  east-west: need %5.0f of %5.0f tracks (%3.0f%%)  north-south: need %5.0f of %5.0f (%3.0f%%)" \
        $name $width $height $net_count($name) $cell_count($name) $pin_count($name) \
        $need_h $free_h [expr {100.0 * $need_h / max($free_h, 1.0)}] $need_v $free_v [expr {100.0 * $need_v / max($free_v, 1.0)}]]
}
close $out
