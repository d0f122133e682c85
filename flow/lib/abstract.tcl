# Geometry for the written abstracts

# Rectangles of A not covered by window W, all as {x0 y0 x1 y1}
proc subtract_box {rects window} {
    lassign $window wx0 wy0 wx1 wy1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
            lappend kept $rect
            continue
        }
        set mx0 [expr {max($x0, $wx0)}]
        set mx1 [expr {min($x1, $wx1)}]
        if {$x0 < $wx0} { lappend kept [list $x0 $y0 $wx0 $y1] }
        if {$x1 > $wx1} { lappend kept [list $wx1 $y0 $x1 $y1] }
        if {$y0 < $wy0} { lappend kept [list $mx0 $y0 $mx1 $wy0] }
        if {$y1 > $wy1} { lappend kept [list $mx0 $wy1 $mx1 $y1] }
    }
    return $kept
}

# LEF RECT lines of rectangles in database units
proc puts_rects {output indent rects dbu} {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        puts $output [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent \
            [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
    }
}
