# Tiles taken out of the design and put back

# The placer, the legaliser and the tree builder count a tile's whole
# bounding box as taken, notch included. With the tiles taken out, each tile
# pin on a net becomes a fixed pin of the top at the same place, a tile input
# an output of the cut-out design and a tile output an input, and the rows,
# cut around the L in the floorplan, keep the cells off the tiles. Returns
# what put_back_tiles needs.
proc cut_out_tiles {} {
    set block [ord::get_db_block]
    set record {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} continue
        set transform [$inst getTransform]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set mterm [$iterm getMTerm]
            set name "[$inst getName]/[$mterm getName]"
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType [dict get {INPUT OUTPUT OUTPUT INPUT INOUT INOUT} [$mterm getIoType]]
            set bpin [odb::dbBPin_create $bterm]
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            odb::dbBox_create $bpin [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            $bpin setPlacementStatus FIRM
            lappend pins [$mterm getName] $name
        }
        lappend record [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] $pins]
        odb::dbInst_destroy $inst
    }
    return $record
}

# Each tile back at its place, its pins on the nets that its stand-in pins
# end on, which for the clock pins may be a net of the new tree
proc put_back_tiles {record} {
    set block [ord::get_db_block]
    foreach tile $record {
        lassign $tile name master_name location orient pins
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        foreach {mterm bterm_name} $pins {
            set bterm [$block findBTerm $bterm_name]
            set net [$bterm getNet]
            odb::dbBTerm_destroy $bterm
            [$inst findITerm $mterm] connect $net
        }
        foreach supply {VDD VSS} {
            [$inst findITerm $supply] connect [$block findNet $supply]
        }
    }
}
