# Cluster clock trees and the repairs behind them, at the slow and fast corners

set cluster_from place
set cluster_corners {SS FF}
source flow/conv_cluster/setup.tcl
source flow/conv_cluster/pocket_cells.tcl

set block [ord::get_db_block]

# Clock wires are priced on M5, where the trunk runs, not at the kit's
# default, which is 2.7 times as resistive
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The notch cells stay fixed while the tree is built. The tree takes the
# tiles' clock pins with the tree delay that their views give, so the notch
# flops come out level with the tiles' port registers.
# The skew bound keeps the builder from spending skew on timing, which
# would also move the notch flops away from the port registers.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 30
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

# Boundary flops: the top's flops one net, or a few buffers, from a tile's
# data pins, against the tile's clock pin plus its own tree delay
proc boundary_flops {tile} {
    set found {}
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {core_clk ring_clk}} continue
        set nets [list $net]
        for {set hop 0} {$hop < 4 && [llength $nets]} {incr hop} {
            set next {}
            foreach net $nets {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match *DFF* $master] || [string match SDF* $master]} {
                        lappend found [$inst getName]
                    } elseif {[regexp {^(BUF|INV|HB)} $master] && $inst ne $tile} {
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

proc tile_tree_delay {corner} {
    set text [read [set file [open $::env(TILE_LIB_$corner)]]]
    close $file
    if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text at]} {
        return 0
    }
    set text [string range $text [lindex $at 0] end]
    if {[regexp {max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.]+)"} $text -> delay]} {
        return $delay
    }
    return 0
}

estimate_parasitics -placement
foreach corner $cluster_corners {
    set scene [string tolower $corner]
    set tree [tile_tree_delay $corner]
    set worst 0
    foreach index {0 1 2 3 4 5 6 7} {
        set tile [$block findInst u_tile$index]
        set port_registers [expr {[clock_arrival u_tile$index/core_clk $scene] + $tree}]
        set gaps {}
        foreach name [boundary_flops $tile] {
            set arrival [clock_arrival $name/CLK $scene]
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
