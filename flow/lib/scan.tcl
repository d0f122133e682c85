# Scan flop swap, done by database edits because the scan replacement of the
# placer crashes on this kit

# Swap every plain flop for its scan twin. The twin has the same QN and D, so
# polarity holds. SE joins the scan enable port, and SI takes the flop's own
# D net until the chains are stitched after global placement, which keeps the
# function whatever scan_en does.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port [$block findBTerm $scan_enable]
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $scan_enable]
        $port connect $enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [kit_scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        set name [$inst getName]
        set nets {}
        foreach term {CLK D QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
        }
        [$scan findITerm SI] connect [dict get $nets D]
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}
