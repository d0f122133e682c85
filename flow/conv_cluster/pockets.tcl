# Global placement of the cluster with the tiles taken out; never saved

set cluster_from pdn
source flow/conv_cluster/setup.tcl

set block [ord::get_db_block]

# The placer counts a tile's whole bounding box as taken, notch included,
# and finds no room for the pockets. So each tile becomes fixed pins at its
# pin places, and the rows, cut around the L, keep the cells off the tiles.
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        set bterm [odb::dbBTerm_create $net "[$inst getName]/[$mterm getName]"]
        $bterm setIoType [dict get {INPUT OUTPUT OUTPUT INPUT INOUT INOUT} [$mterm getIoType]]
        set bpin [odb::dbBPin_create $bterm]
        set mpin [lindex [$mterm getMPins] 0]
        set box [lindex [$mpin getGeometry] 0]
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        odb::dbBox_create $bpin [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        $bpin setPlacementStatus FIRM
        incr count
    }
    odb::dbInst_destroy $inst
}
puts "pockets: $count tile pins fixed in place"

global_placement -timing_driven -density 0.6 -skip_io

# Places for place.tcl, cell centres in database units

set places [open $build/pockets.places w]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    puts $places "[list [$inst getName]] [$box xCenter] [$box yCenter]"
}
close $places
