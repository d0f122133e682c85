# Cluster clock trees and the repairs behind them, at the slow and fast corners

set cluster_from place
set cluster_corners {SS FF}
source flow/conv_cluster/setup.tcl
source flow/conv_cluster/pocket_cells.tcl
source flow/conv_cluster/cut_out.tcl

set block [ord::get_db_block]

# The tree is built with the tiles taken out. With them in, the builder can
# put no buffer in a notch, and the notch flops' leaves ran up to 191 levels
# deep, 1.9 to 7.7 ns late.
free_pockets
set tiles [cut_out_tiles]

# Clock wires are priced on M5, where the trunk runs, not at the kit's
# default, which is 2.7 times as resistive
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The skew bound keeps the builder from spending skew on timing, which
# would also move the notch flops away from the port registers
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 30
detailed_placement
estimate_parasitics -placement

# Boundary flops: the top's flops one net, or a few buffers, from a tile's
# data pins
proc boundary_flops {nets} {
    set found {}
    for {set hop 0} {$hop < 4 && [llength $nets]} {incr hop} {
        set next {}
        foreach net $nets {
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set master [[$inst getMaster] getName]
                if {[string match *DFF* $master] || [string match SDF* $master]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach pin [$inst getITerms] {
                        set pin_net [$pin getNet]
                        if {[$pin getSigType] eq "SIGNAL" && $pin_net ne "NULL" && $pin_net ne $net} {
                            lappend next $pin_net
                        }
                    }
                }
            }
        }
        set nets $next
    }
    lsort -unique $found
}

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# The tile's tree delay to its registers nearest the clock pin, the port
# registers among them: the least that its view gives
proc tile_tree_delay {corner} {
    set text [read [set file [open $::env(TILE_LIB_$corner)]]]
    close $file
    if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text at]} {
        return 0
    }
    set text [string range $text [lindex $at 0] end]
    if {[regexp {min_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([-0-9.]+)} $text -> delay]} {
        return $delay
    }
    return 0
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The builder leaves the tiles' clock pins, which stand in as ports here,
# on the clock's root net. Each goes to the net of a buffer of its clock's
# own tree, not behind a clock gate, driven within 60 um of the pin (120 if
# none is that near), since a long wire would slow the branch: for the
# core clock the latest one that arrives no later than the boundary flops
# less the tile's own tree delay, so that the port registers inside can be
# brought level with the notch flops, and for the ring clock the nearest.
set tree [tile_tree_delay SS]
set drivers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    foreach clock {core_clk ring_clk} {
        if {[string match clknet*_$clock [$net getName]]} {
            set box [$inst getBBox]
            lappend drivers [list $clock $net [$box xCenter] [$box yCenter] [$inst getName]/[[$out getMTerm] getName]]
        }
    }
}

foreach tile $tiles {
    lassign $tile name master location orient pins
    set nets {}
    foreach {mterm bterm_name} $pins {
        if {$mterm ni {core_clk ring_clk}} {
            lappend nets [[$block findBTerm $bterm_name] getNet]
        }
    }
    set arrivals {}
    foreach inst [boundary_flops $nets] {
        set arrival [clock_arrival [$inst getName]/CLK ss]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set target [expr {[mean $arrivals] - $tree}]
    foreach clock {core_clk ring_clk} {
        set bterm [$block findBTerm $name/$clock]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set best ""
        set best_cost inf
        set fallback ""
        foreach reach {60 120} {
            foreach driver $drivers {
                lassign $driver driver_clock net x y out
                if {$driver_clock ne $clock} continue
                set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
                if {$distance > [ord::microns_to_dbu $reach]} continue
                if {$clock eq "core_clk"} {
                    set arrival [clock_arrival $out ss]
                    if {$arrival > $target} {
                        if {![llength $fallback] || $arrival < [lindex $fallback 1]} {
                            set fallback [list $net $arrival]
                        }
                        continue
                    }
                    set cost [expr {$target - $arrival}]
                } else {
                    set arrival 0
                    set cost $distance
                }
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $net $arrival]
                }
            }
            if {[llength $best]} break
        }
        if {![llength $best]} {
            set best $fallback
        }
        if {![llength $best]} {
            set nearest inf
            foreach driver $drivers {
                lassign $driver driver_clock net x y out
                set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
                if {$driver_clock eq $clock && $distance < $nearest} {
                    set nearest $distance
                    set best [list $net [clock_arrival $out ss]]
                }
            }
        }
        lassign $best net arrival
        $bterm disconnect
        $bterm connect $net
        if {$clock eq "core_clk"} {
            puts [format "cts: %s clock pin on %s, %.1f ps, for a target of %.1f ps" $name [$net getName] $arrival $target]
        }
    }
}

put_back_tiles $tiles
free_pockets
settle_pockets
detailed_placement

# Delay buffers before each tile's clock pin bring its port registers to
# within a buffer's delay, about 20 ps, of the boundary flops
estimate_parasitics -placement
foreach tile $tiles {
    set name [lindex $tile 0]
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {core_clk ring_clk}} {
            lappend nets $net
        }
    }
    set arrivals {}
    foreach flop [boundary_flops $nets] {
        set arrival [clock_arrival [$flop getName]/CLK ss]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set target [expr {[mean $arrivals] - $tree}]
    set pin [[$inst findITerm core_clk] getBBox]
    set location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]
    set added 0
    while {$added < 12} {
        set arrival [clock_arrival $name/core_clk ss]
        if {$arrival >= $target - 10} break
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/core_clk] \
            -location $location -buffer_name ${name}_clock_delay
        estimate_parasitics -placement
        incr added
    }
    puts [format "cts: %s clock pin at %.1f ps after %d delay buffers, for %.1f ps" $name $arrival $added $target]
}
free_pockets
settle_pockets
detailed_placement

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
free_pockets
repair_timing -setup
repair_timing -hold -hold_margin 5
settle_pockets
detailed_placement

# Hold buffers and the legaliser cost setup slack; one more setup pass
estimate_parasitics -placement
free_pockets
repair_timing -setup
settle_pockets
detailed_placement

# Boundary flops against the tile's clock pin plus its own tree delay
estimate_parasitics -placement
foreach corner $cluster_corners {
    set scene [string tolower $corner]
    set tree [tile_tree_delay $corner]
    set worst 0
    foreach index {0 1 2 3 4 5 6 7} {
        set tile [$block findInst u_tile$index]
        set port_registers [expr {[clock_arrival u_tile$index/core_clk $scene] + $tree}]
        set nets {}
        foreach iterm [$tile getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {core_clk ring_clk}} {
                lappend nets $net
            }
        }
        set gaps {}
        foreach inst [boundary_flops $nets] {
            set arrival [clock_arrival [$inst getName]/CLK $scene]
            if {$arrival ne ""} {
                lappend gaps [expr {$arrival - $port_registers}]
            }
        }
        set low [tcl::mathfunc::min {*}$gaps]
        set high [tcl::mathfunc::max {*}$gaps]
        set worst [expr {max($worst, abs($low), abs($high))}]
        puts [format "cts: %s u_tile%d, %d boundary flops clocked %+.1f to %+.1f ps from the port registers" \
            $corner $index [llength $gaps] $low $high]
    }
    puts [format "cts: %s worst boundary offset %.1f ps" $corner $worst]
}

report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
