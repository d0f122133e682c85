# Cluster scan: pins beside the tile rows, and the top's chains

# Chain 3t+c is core_clk chain c of tile t, wired in the RTL. The layout
# stitches the top's core_clk flops by region, each chain in one region,
# so that no scan wire runs from pocket to pocket. Region 0 is the foot of
# the spine, pocket 0 and the south strip below it, and region r is pocket
# r. Regions 0 to 2 take two chains each, in turn, and pocket 3 one. The
# ring chain threads the tiles' ring_clk chains in the RTL and takes the
# top's ring_clk flops behind tile 7.
set cluster_scan_regions {24 0 25 0 26 1 27 1 28 2 29 2 30 3}
set cluster_scan_ring 31
set cluster_scan_tile_clocks {core_clk core_clk core_clk ring_clk}
set cluster_scan_limit 4000

# Left-column tiles from the south edge up, as {name yMin yMax} in DBU
proc scan_tile_rows {} {
    set block [ord::get_db_block]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box yMax]]
        }
    }
    set west [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 1}]]
    set rows {}
    foreach tile [lsort -integer -index 2 $tiles] {
        if {[lindex $tile 1] == $west} {
            lappend rows [list [lindex $tile 0] [lindex $tile 2] [lindex $tile 3]]
        }
    }
    return $rows
}

# Row of a tile in either column, from the rows of scan_tile_rows
proc scan_tile_row {inst rows} {
    set y [[$inst getBBox] yMin]
    set row 0
    foreach tile $rows {
        if {[lindex $tile 1] == $y} {
            return $row
        }
        incr row
    }
    error "scan: [$inst getName] stands in no row of the left column"
}

# The tile that a scan port meets through buffers, or "" for a port that
# the RTL leaves unread or ties low
proc scan_port_tile {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} {
                return $inst
            }
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                return ""
            }
            set net [[$inst findITerm A] getNet]
        }
        return ""
    }
    set nets [list $net]
    while {[llength $nets]} {
        set deeper {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    return $inst
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend deeper [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets [lsearch -all -inline -not $deeper NULL]
    }
    return ""
}

# Pins of the scan ports of tile rows 1 to 3 and of their pockets' chains,
# on the west edge in the plain channel below their row, from where their
# wires run straight east to the pocket without crossing a tile. Returns the
# other scan ports, those of row 0, region 0 and the ring chain, which stand
# in the south strip.
proc place_scan_pins {pitch} {
    global cluster_scan_regions cluster_scan_ring
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set rows [scan_tile_rows]

    set strip_ports {}
    set row_ports {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain]} continue
        set tile [scan_port_tile $port]
        if {$tile ne ""} {
            set row [scan_tile_row $tile $rows]
        } elseif {[dict exists $cluster_scan_regions $chain]} {
            set row [dict get $cluster_scan_regions $chain]
        } elseif {$chain == $cluster_scan_ring} {
            set row 0
        } else {
            error "scan: $port meets no tile and is in no chain that the layout stitches"
        }
        if {$row == 0} {
            lappend strip_ports $port
        } else {
            dict lappend row_ports $row $port
        }
    }

    dict for {row ports} $row_ports {
        set low [lindex $rows [expr {$row - 1}] 2]
        set high [lindex $rows $row 1]
        set height [expr {double($high - $low) / $dbu}]
        set span [expr {$pitch * ([llength $ports] - 1)}]
        if {$span > $height - 2 * $pitch} {
            error "scan: [llength $ports] pins of row $row do not fit the [format %.2f $height] um channel below it"
        }
        set y [on_track [expr {($low + $high) / 2.0 / $dbu - $span / 2}]]
        foreach port [lsort -dictionary $ports] {
            place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
            set y [expr {$y + $pitch}]
        }
        puts "floorplan: [llength $ports] scan pins of row $row in the channel below it"
    }
    return [lsort -dictionary $strip_ports]
}

# Net of an instance pin, made if the pin has none
proc scan_pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The net behind the buffers that a net alone feeds, such as a port's own
# buffer, whose wire to the pin is kept as it stands
proc scan_behind_buffers {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [scan_pin_net [$inst findITerm Y] "[$inst getName]_scan"]
    }
}

# Net at the end of the RTL part of a chain: from scan_in through the tiles'
# chains that it threads. Returns the net and the tile chains passed.
proc scan_rtl_end {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tiles {}
    while {1} {
        set found ""
        set nets [list $net]
        while {$found eq "" && [llength $nets]} {
            set deeper {}
            foreach search $nets {
                foreach iterm [$search getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
                        set found [list $inst $index]
                    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                        lappend deeper [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets [lsearch -all -inline -not $deeper NULL]
        }
        if {$found eq ""} {
            return [list [scan_behind_buffers $net] $tiles]
        }
        lassign $found inst index
        lappend tiles "[$inst getName]:$index"
        set net [scan_pin_net [$inst findITerm "scan_out\[$index\]"] "[$inst getName]_scan_out_$index"]
    }
}

# Units of one clock leaf together, the leaves ordered in a serpentine
# through bands of their region, west to east in the lowest band. With an
# even number of bands the chain starts and ends on the west side, nearest
# the pins.
proc scan_leaf_order {units} {
    set by_leaf {}
    foreach unit $units {
        dict lappend by_leaf [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set places {}
    dict for {leaf members} $by_leaf {
        set x 0.0
        set y 0.0
        foreach unit $members {
            set box [[lindex $unit 0] getBBox]
            set x [expr {$x + [$box xCenter]}]
            set y [expr {$y + [$box yCenter]}]
        }
        lappend places [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set low [tcl::mathfunc::min {*}[lmap place $places {lindex $place 2}]]
    set high [tcl::mathfunc::max {*}[lmap place $places {lindex $place 2}]]
    set dbu [[ord::get_db_block] getDefUnits]
    set bands [expr {max(2, 2 * round(($high - $low) / (40.0 * $dbu)))}]
    set keyed {}
    foreach place $places {
        lassign $place leaf x y
        set band [expr {min($bands - 1, int(($y - $low) / max(1.0, $high - $low) * $bands))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        foreach unit [dict get $by_leaf [lindex $item 2]] {
            lappend order {*}$unit
        }
    }
    return $order
}

# The ring_clk leaves go up the east half of the cluster and down the west
# half in 20 um bands, so the chain starts beside tile 7's pins in pocket 0
# and ends near the pins in the south strip
proc scan_ring_order {units} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set by_leaf {}
    set leaf_place {}
    foreach unit $units {
        set net [[[lindex $unit 0] findITerm CLK] getNet]
        set leaf [$net getName]
        if {![dict exists $leaf_place $leaf]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set location [[lindex $unit 0] getLocation]
            } else {
                set location [[$driver getInst] getLocation]
            }
            lassign $location x y
            set band [expr {int($y / (20.0 * $dbu))}]
            if {$x < $middle} {
                set band [expr {1000 - $band}]
            }
            dict set leaf_place $leaf [list $band [expr {$band % 2 ? -$x : $x}]]
        }
        dict lappend by_leaf $leaf {*}$unit
    }
    set keyed {}
    dict for {leaf place} $leaf_place {
        lappend keyed [list {*}$place $leaf]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[dict get $by_leaf [lindex $item 2]]
    }
    return $order
}

# Flops in the order given, a synchronizer's two stages as one unit
proc scan_units {order} {
    set units {}
    set index 0
    while {$index < [llength $order]} {
        set inst [lindex $order $index]
        if {[regexp {\.stage1(\$.*)?$} [$inst getName]]} {
            lappend units [list $inst [lindex $order [expr {$index + 1}]]]
            incr index 2
        } else {
            lappend units [list $inst]
            incr index
        }
    }
    return $units
}

# Thread flops behind a net and end the chain at its scan_out, whose tie
# buffer from the RTL takes the last flop
proc scan_thread {chain net flops} {
    set block [ord::get_db_block]
    if {[regexp {\.stage1(\$.*)?$} [[lindex $flops end] getName]]} {
        error "scan: chain $chain would end on [[lindex $flops end] getName]"
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [scan_pin_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is not driven by a buffer"
    }
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    foreach iterm [$tie getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            scan_prune [$iterm getInst]
        }
    }
}

# A chain as the netlist holds it, from scan_in to scan_out: the tile
# chains and top flops passed, and the inverters on the way
proc scan_trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tiles {}
    set flops {}
    set inverters 0
    set seen {}
    while {1} {
        set found ""
        set end ""
        set nets [list [list $net 0]]
        while {$found eq "" && [llength $nets]} {
            set deeper {}
            foreach item $nets {
                lassign $item search parity
                foreach bterm [$search getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        set end [list [$bterm getName] $parity]
                    }
                }
                foreach iterm [$search getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    set pin [[$iterm getMTerm] getName]
                    if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                        lappend found [list tile $inst $index $parity]
                    } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                        lappend found [list flop $inst $parity]
                    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                        lappend deeper [list [[$inst findITerm Y] getNet] $parity]
                    } elseif {[string match INV* [$master getName]]} {
                        lappend deeper [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
                    }
                }
            }
            set nets [lsearch -all -inline -not -index 0 $deeper NULL]
        }
        if {[llength $found] > 1} {
            error "scan: chain $chain forks after [llength $flops] top flops"
        }
        if {$found eq ""} {
            if {$end eq ""} {
                error "scan: chain $chain ends without reaching a port"
            }
            lassign $end port parity
            incr inverters $parity
            return [list $port $tiles $flops $inverters]
        }
        set found [lindex $found 0]
        incr inverters [lindex $found end]
        set inst [lindex $found 1]
        if {[dict exists $seen [$inst getName]]} {
            error "scan: chain $chain passes [$inst getName] twice"
        }
        dict set seen [$inst getName] 1
        if {[lindex $found 0] eq "tile"} {
            set index [lindex $found 2]
            lappend tiles "[$inst getName]:$index"
            set net [$inst findITerm "scan_out\[$index\]"]
        } else {
            lappend flops $inst
            set net [$inst findITerm QN]
        }
        set net [$net getNet]
        if {$net eq "NULL"} {
            error "scan: chain $chain is open after [$inst getName]"
        }
    }
}

# Stitch the top's flops after the clock tree, leaf by leaf, so that most
# shifts stay under one clock buffer and need no hold buffer, and write the
# chains as the netlist then holds them
proc cluster_scan_stitch {file} {
    global cluster_scan_regions cluster_scan_ring cluster_scan_tile_clocks cluster_scan_limit
    set block [ord::get_db_block]
    set rows [scan_tile_rows]

    # Every scan flop must hang on one of the two clocks
    set core [scan_domain core_clk]
    set ring [scan_domain ring_clk]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    if {$count != [llength $core] + [llength $ring]} {
        error "scan: [expr {$count - [llength $core] - [llength $ring]}] of $count scan flops hang on neither clock"
    }

    # Core flops by region: the pocket of the highest row that starts below
    # the flop, the channel under a pocket included, and region 0 down to
    # the south edge
    set members {}
    foreach unit [scan_units [scan_order $core 3]] {
        set y [[[lindex $unit 0] getBBox] yCenter]
        set region 0
        for {set row 1} {$row < [llength $rows]} {incr row} {
            if {$y >= [lindex $rows [expr {$row - 1}] 2]} {
                set region $row
            }
        }
        dict lappend members $region $unit
    }
    set shares {}
    foreach {chain region} $cluster_scan_regions {
        dict lappend shares $region $chain
    }
    dict for {region units} $members {
        if {![dict exists $shares $region]} {
            error "scan: [llength $units] core_clk flops in region $region, which no chain takes"
        }
    }

    # A region's order is cut into equal parts for its chains
    dict for {region chains} $shares {
        if {![dict exists $members $region]} {
            error "scan: region $region of chains $chains holds no core_clk flop"
        }
        set order [scan_leaf_order [dict get $members $region]]
        set start 0
        set part 0
        foreach chain $chains {
            incr part
            set end [expr {$part * [llength $order] / [llength $chains]}]
            while {$end < [llength $order] && [regexp {\.stage1(\$.*)?$} [[lindex $order [expr {$end - 1}]] getName]]} {
                incr end
            }
            set flops [lrange $order $start [expr {$end - 1}]]
            set start $end
            if {[llength $flops] > $cluster_scan_limit} {
                error "scan: chain $chain would hold [llength $flops] flops, over $cluster_scan_limit"
            }
            lassign [scan_rtl_end $chain] net tiles
            if {[llength $tiles]} {
                error "scan: chain $chain already threads $tiles"
            }
            scan_thread $chain $net $flops
            puts "scan: chain $chain on core_clk, [llength $flops] flops of region $region"
        }
    }

    lassign [scan_rtl_end $cluster_scan_ring] net tiles
    set flops [scan_ring_order [scan_units [scan_order $ring 3]]]
    scan_thread $cluster_scan_ring $net $flops
    puts "scan: chain $cluster_scan_ring on ring_clk, [llength $flops] top flops behind [llength $tiles] tile chains"

    # Every chain from its scan_in, as the netlist now holds it
    set summary [list "# chain clock top_flops inversions tiles; then chain, position and instance of each top flop"]
    set listing {}
    set chains {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            lappend chains $chain
        }
    }
    foreach chain [lsort -integer $chains] {
        lassign [scan_trace_chain $chain] port tiles flops inverters
        if {$port ne "scan_out\[$chain\]"} {
            error "scan: chain $chain ends at $port"
        }
        set clocks {}
        foreach tile $tiles {
            lappend clocks [lindex $cluster_scan_tile_clocks [lindex [split $tile :] 1]]
        }
        if {[llength $flops]} {
            lappend clocks [expr {[lindex $flops 0] in $ring ? "ring_clk" : "core_clk"}]
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1} {
            error "scan: chain $chain runs on $clocks"
        }
        set tile_list [expr {[llength $tiles] ? [join $tiles ,] : "-"}]
        lappend summary "chain $chain clock $clocks top_flops [llength $flops] inversions [expr {[llength $flops] + $inverters}] tiles $tile_list"
        set position 0
        foreach inst $flops {
            lappend listing "$chain $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
    }
    set channel [open $file w]
    puts $channel [join [concat $summary $listing] \n]
    close $channel
}
