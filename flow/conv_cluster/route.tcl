# Cluster fill, detailed routing and the final views

set cluster_from grt
set cluster_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_cluster/setup.tcl
source tools/layout_estimates.tcl
layout_estimates_from_rules $kit_dir/rcx_patterns.rules
source flow/conv_cluster/pocket_cells.tcl
source flow/conv_cluster/clock_chains.tcl
source $build/tile_latency.tcl
set_propagated_clock [all_clocks]

# The buffers at the tiles' clock pins go back to free places of their
# pockets, should one stand partly on a tile, where the router finds no
# access to its pins
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_tile[0-7]_core_clk_} [$inst getName]]} {
        place_near $inst
    }
}
detailed_placement

# Every gap in the rows is filled, in every threshold, since a gap takes the
# implant of its neighbours. Decaps go in before detailed routing, because
# their M1 shapes must be routed around.
set fillers {}
foreach vt $kit_vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
# The filler step reads each tile as its bounding box and left the notch
# rows empty, so their n-wells reached no tap (13,956 in the sign-off's
# trace). With the tiles taken out for the step, every row is filled; the
# notch check holds the cells to the L.
# The spine between pockets keeps its rows for the clock trunk behind hard
# blockages, which the filler step also respects: there the trunk
# buffers' n-wells reached no tap (5 in cluster-signoff-5). The blockages
# are lifted for the step.
source flow/conv_cluster/cut_out.tcl
set spine_boxes [lift_spine_blockages]
set tiles [cut_out_tiles]
filler_placement $fillers
put_back_tiles $tiles
restore_spine_blockages $spine_boxes
global_connect

# A pass that must reach the GDS bounds the router's rounds in
# CLUSTER_DRT_ITERATIONS, and its record gives the markers left
set rounds {}
if {[info exists ::env(CLUSTER_DRT_ITERATIONS)] && $::env(CLUSTER_DRT_ITERATIONS) ne ""} {
    set rounds [list -droute_end_iter $::env(CLUSTER_DRT_ITERATIONS)]
}
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 {*}$rounds
detailed_route -check_only -output_drc $build/reports/route_check.rpt

# Supply shapes on M6 that the checker still finds too close to a tile's
# own M6 shapes go, with their vias up to M7: four M6 spacing markers on VDD
# in the first clean route, each at the end of a piece of the top's M6
# strap that lies on a tile's own VDD stripe, where an M7 strap lands. Such
# a piece runs out to the die's edge, and its supply pin there goes too.
proc drop_marked_supply_vias {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set dropped 0
    foreach {all kind sources x0 y0 x1 y1 layer} [regexp -all -inline {violation type: ([^\n]*)\n\tsrcs: ([^\n]*)\n(?:\tcomment: [^\n]*\n)?\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
        if {$layer ni {M6 V6} || ![regexp {net:(VDD|VSS)\M} $sources -> net]} continue
        set box [lmap v [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $v}]
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "M6"} continue
                } elseif {[[$shape getTechLayer] getName] ne "M6"} {
                    continue
                }
                if {[$shape xMax] >= [lindex $box 0] && [$shape xMin] <= [lindex $box 2] && [$shape yMax] >= [lindex $box 1] && [$shape yMin] <= [lindex $box 3]} {
                    if {![$shape isVia]} {
                        set edge_pins {}
                        foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
                            foreach pin [$bpin getBoxes] {
                                if {[[$pin getTechLayer] getName] eq "M6" && [$pin xMax] >= [$shape xMin] && [$pin xMin] <= [$shape xMax] \
                                        && [$pin yMax] >= [$shape yMin] && [$pin yMin] <= [$shape yMax]} {
                                    lappend edge_pins $pin
                                }
                            }
                        }
                        foreach pin $edge_pins {
                            odb::dbBox_destroy $pin
                        }
                    }
                    odb::dbSBox_destroy $shape
                    incr dropped
                }
            }
        }
    }
    return $dropped
}
set dropped [drop_marked_supply_vias $build/reports/route_check.rpt]
puts "route: $dropped supply shapes dropped at the checker's markers"
if {$dropped} {
    detailed_route -check_only -output_drc $build/reports/route_check.rpt
}

# The tiles' clock chains on the extracted routes. The chains were trimmed
# on the global routes, within 24.6 ps, but the routed wires put every
# tile's port registers 15 to 39 ps after its notch flops (flat timing of
# cluster-route-10: 47.9 ps at SS and 40.9 ps at FF against review R11's
# 20 ps), and sign-off then found 154 boundary paths short of hold at FF.
# Taking a buffer off a late chain alone left the base of release 1.1 at
# 37.8 ps: on the east column it took the buffer at the pin and left 40 um
# of wire behind a BUFx4, whose 70 ps edge lengthens the tile's own tree by
# 9 ps at SS, which a fixed latency did not show.
# Each chain takes the sizes and thresholds (LVT or RVT) of its last two
# buffers that bring the widest notch to port register skew down, judged on
# the extracted wires with the tile's latency at the pin's edge. RVT slows
# a buffer more at SS than at FF, where the notch flops of a pocket lead at
# one corner and lag at the other. Where the best sizes still leave over
# 20 ps and the port registers come over 12 ps late on average, the chain
# loses the buffer nearest its tap instead, which moves them about 24 ps at
# SS and 14 ps at FF.
# The second buffer never grows: on the east column it stands in the spine,
# where a wider one left the router no access (13 markers). A wider buffer
# at the pin goes to a free place, and the touched nets are routed anew.
proc chain_tune_extracted {pass} {
    global kit_dir cluster_corners build fillers
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build/reports/trim.spef
    foreach corner [string tolower $cluster_corners] {
        read_spef -corner $corner $build/reports/trim.spef
    }
    set sizes {}
    foreach vt {L R} {
        foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
            lappend sizes ${size}_ASAP7_75t_$vt
        }
    }
    set changed {}
    set removed {}
    foreach index {0 1 2 3 4 5 6 7} {
        set name u_tile$index
        lassign [tile_offsets $name] ss0 ss1 ff0 ff1
        set late [expr {-($ss0 + $ss1 + $ff0 + $ff1) / 4.0}]
        set notch [notch_span $name]
        set before [pair_skew $name $notch]
        puts [format "route: pass %d, %s, notch flops %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF from the port registers, widest pair %.1f ps" \
            $pass $name $ss0 $ss1 $ff0 $ff1 $before]
        set cells [lrange [chain_cells $name] 0 1]
        set start [lmap inst $cells {[$inst getMaster] getName}]
        foreach inst $cells {
            unset_dont_touch [get_cells [$inst getName]]
        }
        set best [list $before $start]
        set combinations [lmap size $sizes {list $size}]
        if {[llength $cells] > 1} {
            set combinations {}
            foreach first $sizes {
                foreach second $sizes {
                    lappend combinations [list $first $second]
                }
            }
        }
        foreach combination $combinations {
            if {[llength $cells] > 1 && [[[ord::get_db] findMaster [lindex $combination 1]] getWidth] > [[[lindex $cells 1] getMaster] getWidth]} {
                continue
            }
            foreach inst $cells size $combination {
                $inst swapMaster [[ord::get_db] findMaster $size]
            }
            set trial [pair_skew $name $notch]
            if {$trial < [lindex $best 0] - 0.5} {
                set best [list $trial $combination]
            }
        }
        if {[lindex $best 0] > 20.0 && $late > 12.0 && [chain_length $name] > 1} {
            foreach inst $cells old $start {
                $inst swapMaster [[ord::get_db] findMaster $old]
                set_dont_touch [get_cells [$inst getName]]
            }
            lappend removed $name
            puts [format "route: pass %d, %s, best sizes leave %.1f ps, a buffer goes" $pass $name [lindex $best 0]]
            continue
        }
        foreach inst $cells master [lindex $best 1] old $start {
            $inst swapMaster [[ord::get_db] findMaster $master]
            if {$master ne $old} {
                set wider [expr {[[[ord::get_db] findMaster $master] getWidth] > [[[ord::get_db] findMaster $old] getWidth]}]
                lappend changed [list $inst $wider]
            }
            set_dont_touch [get_cells [$inst getName]]
        }
        puts [format "route: pass %d, %s, buffers %s, widest pair %.1f ps" $pass $name [lindex $best 1] [lindex $best 0]]
    }
    if {![llength $changed] && ![llength $removed]} {
        return 0
    }

    remove_fillers
    global_route -start_incremental
    set nets {}
    foreach name $removed {
        lappend nets [chain_remove_first $name]
    }
    foreach item $changed {
        lassign $item inst wider
        if {$wider} {
            place_near $inst
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set spine_boxes [lift_spine_blockages]
    set tiles [cut_out_tiles]
    filler_placement $fillers
    put_back_tiles $tiles
    restore_spine_blockages $spine_boxes
    global_connect
    global_route -end_incremental
    detailed_route
    puts "route: pass $pass, [llength $removed] chains lost a buffer, [llength [lsort -unique $nets]] nets routed anew"
    return 1
}
foreach pass {1 2 3} {
    if {![chain_tune_extracted $pass]} break
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/reports/trim.spef
foreach corner [string tolower $cluster_corners] {
    read_spef -corner $corner $build/reports/trim.spef
}
set worst 0.0
foreach index {0 1 2 3 4 5 6 7} {
    set skew [pair_skew u_tile$index [notch_span u_tile$index]]
    set worst [expr {max($worst, $skew)}]
    puts [format "route: u_tile%d, %d buffers in the chain, widest pair %.1f ps" $index [chain_length u_tile$index] $skew]
}
puts [format "route: widest notch to port register pair %.1f ps on the extracted routes" $worst]
detailed_route -check_only -output_drc $build/reports/route_check.rpt

# Hold on the extracted routes: the boundary paths into the tiles missed by
# a few picoseconds (-7.0 ps into u_tile2 in the first clean route). Hold
# buffers go in with the fillers taken out and every other cell held where
# it stands; those in a pocket are packed into its free places, the rows are
# filled again, and only the touched nets are routed anew. The router's own repair loop undoes every round here,
# since its placement check reads the notch cells as overlapping the tiles.
proc extracted_hold {} {
    global kit_dir cluster_corners build
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build/reports/eco.spef
    foreach corner [string tolower $cluster_corners] {
        read_spef -corner $corner $build/reports/eco.spef
    }
    sta::time_sta_ui [sta::worst_slack_cmd min]
}
set hold [extracted_hold]
puts [format "route: hold %.1f ps on the extracted routes" $hold]
if {$hold < 2.0} {
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin 4
    foreach area $packed_areas {
        set items {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set box [$inst getBBox]
            if {[inside [$box xCenter] [$box yCenter] $area]} {
                lappend items [list $inst [$box xCenter] [$box yCenter]]
            }
        }
        pack_cells $area $items
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set spine_boxes [lift_spine_blockages]
    set tiles [cut_out_tiles]
    filler_placement $fillers
    put_back_tiles $tiles
    restore_spine_blockages $spine_boxes
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $build/reports/route_eco_drc.rpt -verbose 1 {*}$rounds
    detailed_route -check_only -output_drc $build/reports/route_check.rpt
    puts [format "route: hold %.1f ps on the extracted routes after the repair" [extracted_hold]]
}

# Layout first: extraction drops the router's patches
set final $build/final
file mkdir $final
write_db $final/conv_cluster.odb
write_def $final/conv_cluster.def
write_verilog $final/conv_cluster.v

# One set of extraction rules serves every corner in this kit. Extraction
# refuses a layout with shorts; the routed layout is kept for the GDS and
# the sign-off, which fail on the shorts in their own right, and the stage
# reports on the global-route estimates instead, and says so.
file delete -force $final/conv_cluster.spef
if {[catch {extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules} message]} {
    puts "route: NO PARASITICS, extraction refused the layout: $message"
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
    }
} else {
    write_spef $final/conv_cluster.spef
    foreach corner [string tolower $cluster_corners] {
        read_spef -corner $corner $final/conv_cluster.spef
    }
}
cluster_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.electrical.txt
report_worst_slack -max
report_worst_slack -min
