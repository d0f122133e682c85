# Top-level standard cells against the L outlines of the placed tiles

set root [file join [file dirname [info script]] ..]
source $root/flow/lib/kit.tcl
source $root/flow/conv_cluster/tile_outline.tcl

foreach lef [concat [kit_lefs] $::env(NOTCH_LEFS)] {
    read_lef $lef
}
read_def $::env(NOTCH_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The placer and sign-off read a tile as its bounding box, so they can't
# tell a cell in a notch from one on the tile. Each block whose abstract
# leaves a corner empty is taken as an L instead.
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    set notch [tile_notch $master]
    if {![llength $notch]} continue
    if {![$inst isPlaced]} {
        puts "notch check: FAIL, tile [$inst getName] is not placed"
        exit 1
    }
    lappend tiles $inst
    set outline($inst) [tile_l_boxes $inst]
    set notch_box($inst) [tile_notch_box $inst]
    set in_notch($inst) 0
}
if {![llength $tiles]} {
    puts "notch check: FAIL, no block with a notch in [$block getName]"
    exit 1
}

# Every standard cell against every L, with the area they share
set checked 0
set unplaced {}
set overlaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    incr checked
    set box [$inst getBBox]
    set cx0 [expr {[$box xMin] / double($units)}]
    set cy0 [expr {[$box yMin] / double($units)}]
    set cx1 [expr {[$box xMax] / double($units)}]
    set cy1 [expr {[$box yMax] / double($units)}]
    foreach tile $tiles {
        foreach l_box $outline($tile) {
            lassign $l_box x0 y0 x1 y1
            set dx [expr {min($cx1, $x1) - max($cx0, $x0)}]
            set dy [expr {min($cy1, $y1) - max($cy0, $y0)}]
            if {$dx > 1e-6 && $dy > 1e-6} {
                lappend overlaps [format "%s (%s) at %.3f %.3f overlaps %s by %.4f um2" \
                    [$inst getName] [$master getName] $cx0 $cy0 [$tile getName] [expr {$dx * $dy}]]
            }
        }
        lassign $notch_box($tile) x0 y0 x1 y1
        if {$cx0 >= $x0 - 1e-6 && $cx1 <= $x1 + 1e-6 && $cy0 >= $y0 - 1e-6 && $cy1 <= $y1 + 1e-6} {
            incr in_notch($tile)
        }
    }
}

foreach tile $tiles {
    lassign [tile_notch [$tile getMaster]] corner width height
    puts [format "notch check: %s %s, notch %.2f x %.2f um, %d cells in the notch" \
        [$tile getName] [$tile getOrient] $width $height $in_notch($tile)]
}
puts "notch check: $checked standard cells against [llength $tiles] tiles"
foreach line [lrange $overlaps 0 19] {
    puts "notch check: $line"
}
foreach name [lrange $unplaced 0 19] {
    puts "notch check: unplaced $name"
}
if {[llength $overlaps] || [llength $unplaced]} {
    puts "notch check: FAIL, [llength $overlaps] cells overlap a tile, [llength $unplaced] unplaced"
    exit 1
}
puts "notch check: PASS"
