# Top flops on the scan chains, behind the tiles' own chains

# Chain c runs through chain c of tiles 0 to 7 in ring order and then
# through the top's flops of its clock: chains 0 to 2 share the core_clk
# flops, chain 3 takes the ring_clk flops. It runs after the clock tree, so
# the flops are taken leaf by leaf, and most shifts stay under one clock
# buffer and need no hold buffer. Leaves are taken up the east half of the
# cluster and down the west half, 20 um bands at a time, and dealt to the
# chains in turn, so that every chain starts near tile 7's scan outputs in
# pocket 0 and ends near the scan pins at the south-west corner, and no
# shift crosses the die.
proc cluster_scan_stitch {last_tile file} {
    set block [ord::get_db_block]
    set report [list "# chain position instance; a bit is inverted once for every flop it passes"]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set chain 0
    foreach {clock_port count} {core_clk 3 ring_clk 1} {
        set by_leaf {}
        set leaf_place {}
        foreach unit [scan_units [scan_order [scan_domain $clock_port] 3]] {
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
        set parts [lrepeat $count {}]
        set index 0
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set part [expr {$index % $count}]
            lset parts $part [concat [lindex $parts $part] [dict get $by_leaf [lindex $item 2]]]
            incr index
        }

        foreach flops $parts {
            # A synchronizer's first stage keeps its second right behind it
            if {[regexp {\.stage1(\$.*)?$} [[lindex $flops end] getName]]} {
                error "scan: chain $chain would end on [[lindex $flops end] getName]"
            }

            set tile_out [[$block findInst $last_tile] findITerm "scan_out\[$chain\]"]
            set net [scan_net $tile_out "${last_tile}_scan_out_$chain"]
            foreach inst $flops {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                set net [scan_net [$inst findITerm QN] "[$inst getName]_scan"]
            }

            # The RTL ties scan_out low through a buffer, which now takes the
            # last flop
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

            set length [llength $flops]
            lappend report "chain $chain clock $clock_port top_flops $length inversions $length"
            set position 0
            foreach inst $flops {
                lappend report "$chain $position [string map {\\ {}} [$inst getName]]"
                incr position
            }
            puts "scan: chain $chain on $clock_port, $length top flops behind $last_tile"
            incr chain
        }
    }
    set channel [open $file w]
    puts $channel [join $report \n]
    close $channel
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
