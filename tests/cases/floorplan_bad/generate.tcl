# Bad input for the floorplan check: the placed tile with six faults, one
# for each of the checks named in expected.txt. Needs GOOD_DB and BAD_DB.

source flow/lib/stage.tcl
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Lane 3's bank turned on its side
foreach inst [$block getInsts] {
    if {[string match {gen_lane\\\[3\\\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}

# A load port moved off the notch to the die's west edge
place_pin -pin_name {ld_data[0]} -layer M4 -location {0.12 100.008} -pin_size {0.24 0.024}

# A cell dropped into the middle of the notch
lassign [notch_box] x0 y0 x1 y1
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        break
    }
}

# The notch's M3 obstruction removed
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# One scan flop's enable cut off
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
    }
}

# One chain cut: the scan input of the last scan flop left open
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set cut $inst
    }
}
[$cut findITerm SI] disconnect

write_db $::env(BAD_DB)
