# Cluster placement from the trial places, with the pockets packed by script

set cluster_from pdn
source flow/conv_cluster/setup.tcl

set block [ord::get_db_block]

# Places from the trial placement with the tiles taken out (pockets.tcl)
set places [open $build/pockets.places]
while {[gets $places line] >= 0} {
    lassign $line name x y
    set target($name) [list $x $y]
}
close $places

source flow/conv_cluster/pocket_cells.tcl

# The regions served the trial placement. Here the legaliser would hold
# every buffer that the repairs add out of them, so they go.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Every cell starts from its trial place
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isFixed] && [info exists target($name)]} {
        lassign $target($name) x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}
settle_pockets

# The rest stays near its trial place. A second global placement here would
# push the stages' logic out of the notches again, so none is run.
detailed_placement

# Port buffers and the scan enable's tree, placed by script before repair
source flow/conv_cluster/port_buffers.tcl
source flow/conv_cluster/scan_enable.tcl

# Repairs put buffers along straight lines, often over a tile, and the
# legaliser then moves them aside; a second round mends what that cost
estimate_parasitics -placement
free_pockets
source flow/conv_cluster/fanout_trees.tcl
repair_design
foreach round {1 2} {
    estimate_parasitics -placement
    free_pockets
    repair_timing -setup
    settle_pockets
    detailed_placement
    estimate_parasitics -placement
    puts [format "place: round %d, worst setup slack %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
improve_placement

# Use of the pockets and the south strip: standard cells and taps over the
# rows of the area, outside the L
set index 0
foreach area $packed_areas {
    set name [expr {$index < 4 ? "pocket $index" : "south strip"}]
    incr index
    set cells 0
    set cell_area 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} continue
        set cell [$inst getBBox]
        if {[inside [$cell xCenter] [$cell yCenter] $area]} {
            incr cells
            set cell_area [expr {$cell_area + [$cell getDX] * [$cell getDY] / 1e6}]
        }
    }
    set row_area 0
    lassign $area x0 y0 x1 y1
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set dx [expr {min($x1, [$rbox xMax]) - max($x0, [$rbox xMin])}]
        set dy [expr {min($y1, [$rbox yMax]) - max($y0, [$rbox yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area + $dx * $dy / 1e6}]
        }
    }
    puts [format "place: %s holds %d cells, %.1f um2 over %.1f um2 of rows, %.1f%%" \
        $name $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
}

set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        incr cells
    }
}
puts "place: $cells standard cells, taps included"

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage place
