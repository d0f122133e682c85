# Cluster clock trees and the repairs behind them, at the slow and fast corners

set cluster_from place
set cluster_corners {SS FF}
source flow/conv_cluster/setup.tcl
source flow/conv_cluster/pocket_cells.tcl
source flow/conv_cluster/cut_out.tcl
source flow/conv_cluster/scan_chains.tcl
source flow/lib/scan.tcl
source flow/conv_cluster/clock_chains.tcl

# Latency of the tile's port registers behind its clock pin, per corner,
# measured on the tile's own netlist and parasitics (tile_latency.tcl)
source $build/tile_latency.tcl

set block [ord::get_db_block]

# The tree is built with the tiles taken out. With them in, the builder can
# put no buffer in a notch, and the notch flops' leaves ran up to 191 levels
# deep, 1.9 to 7.7 ns late.
free_pockets
set tiles [cut_out_tiles]

# Clock wires are priced on M5, where the trunk runs, not at the kit's
# default, which is 2.7 times as resistive. From here on the estimates
# follow the extraction rules: priced by the layer values alone, the
# global routes put the notch flops 50 to 95 ps later than the extracted
# wires did, and the chains trimmed on them missed by as much.
set_wire_rc -clock -layer M5
source tools/layout_estimates.tcl
layout_estimates_from_rules $kit_dir/rcx_patterns.rules
estimate_parasitics -placement

# The skew bound keeps the builder from spending skew on timing, which
# would also pull the notch flops of one pocket apart. The tree is built of
# BUFx8 and BUFx12f alone: with BUFx4 levels as well, the notch flops of
# pocket 1 came 11 ps later than the others at SS but not at FF, which no
# chain at the tile pins can follow (37.8 ps against R11's 20 ps).
clock_tree_synthesis \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 30
detailed_placement
estimate_parasitics -placement

# Ring clock: each tile's pin leaves the root net for the nearest net of
# the ring tree, through a chain of buffers that repeats the wire every
# 60 um and ends at the pin
set ring_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[string match clknet*_ring_clk [[$out getNet] getName]]} {
        set box [$inst getBBox]
        lappend ring_nets [list [$out getNet] [$box xCenter] [$box yCenter]]
    }
}
foreach tile $tiles {
    set name [lindex $tile 0]
    set bterm [$block findBTerm $name/ring_clk]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set best_cost inf
    foreach item $ring_nets {
        lassign $item net x y
        set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
        if {$distance < $best_cost} {
            set best_cost $distance
            set best $item
        }
    }
    lassign $best net x y
    $bterm disconnect
    $bterm connect $net
    set tap($name/ring_clk) [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set ring_length($name) [ord::dbu_to_microns $best_cost]
}

put_back_tiles $tiles
estimate_parasitics -placement

set buffer_cell BUFx4_ASAP7_75t_L
foreach tile $tiles {
    set name [lindex $tile 0]
    set count [expr {max(2, int(ceil($ring_length($name) / 60.0)))}]
    for {set index 0} {$index < $count} {incr index} {
        chain_buffer $name ring_clk [tile_pin_location $name ring_clk] ring
    }
    spread_chain $name ring_clk
}

# Core clock: the tile pins get a trunk of their own, since the tree
# reaches the upper pockets too late to feed them early enough. The trunk
# is a balanced tree on the spine's centre line: from the clock pin beside
# the tree's root up to the middle of the four pockets, then down to the
# middle of pockets 0 and 1 and up to that of pockets 2 and 3, and on to a
# tap in every pocket, with a repeater at least every 100 um. Every pocket
# then sees the same wire and the same buffers, and a chain of buffers from
# its tap ends at each tile's pin.
set root_net [[$block findBTerm core_clk] getNet]
set tree_roots {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getMaster] ne [[$block findInst u_tile0] getMaster]} {
        lappend tree_roots $iterm
    }
}
set left [[$block findInst u_tile0] getBBox]
set right [[$block findInst u_tile7] getBBox]
set spine_mid [ord::dbu_to_microns [expr {([$left xMax] + [$right xMin]) / 2}]]
set trunk_cell BUFx12f_ASAP7_75t_L

for {set row 0} {$row < 4} {incr row} {
    lassign [tile_notch_box [$block findInst u_tile$row]] x0 y0 x1 y1
    set pocket_y($row) [expr {($y0 + $y1) / 2}]
}
set lower_y [expr {($pocket_y(0) + $pocket_y(1)) / 2}]
set upper_y [expr {($pocket_y(2) + $pocket_y(3)) / 2}]
set middle_y [expr {($lower_y + $upper_y) / 2}]
set root_y 4.0

set spine_boxes [lift_spine_blockages]
set root [new_buffer $trunk_cell core_clk_trunk_root $spine_mid $root_y $root_net]
set middle [trunk_segment $root $root_y $middle_y core_clk_trunk_up]
set half(0) [trunk_segment $middle $middle_y $lower_y core_clk_trunk_lower]
set half(1) [trunk_segment $middle $middle_y $upper_y core_clk_trunk_upper]
for {set row 0} {$row < 4} {incr row} {
    set from [expr {$row < 2 ? $lower_y : $upper_y}]
    set tap_net [trunk_segment $half([expr {$row / 2}]) $from $pocket_y($row) core_clk_trunk_tap$row]
    foreach index [list $row [expr {7 - $row}]] {
        set name u_tile$index
        set pin [[$block findInst $name] findITerm core_clk]
        $pin disconnect
        lassign [tile_pin_location $name core_clk] px py
        set tap($name/core_clk) [list $spine_mid $pocket_y($row)]
        $pin connect [new_buffer $buffer_cell ${name}_core_clk_pin $px $py $tap_net]
    }
}

# The trunk and the buffers at the pins are legalised and then locked, so
# that later packing of the pockets leaves their delays as trimmed
free_pockets
settle_pockets
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^(core_clk_trunk_|u_tile[0-7]_core_clk_pin)} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
restore_spine_blockages $spine_boxes
estimate_parasitics -placement

# Where a tile's port registers still come later than its notch flops with
# a single buffer in its chain, the whole tree waits behind delay buffers
# at its root
set least inf
foreach index {0 1 2 3 4 5 6 7} {
    set least [expr {min($least, [lindex [tile_offsets u_tile$index] 0])}]
}
set root_delays 0
while {$least < 10.0 && $root_delays < 12} {
    set roots [lmap iterm $tree_roots {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    set box [[[lindex $tree_roots 0] getInst] getBBox]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $roots] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name core_clk_tree_delay -net_name core_clk_tree_delay
    estimate_parasitics -placement
    incr root_delays
    set least inf
    foreach index {0 1 2 3 4 5 6 7} {
        set least [expr {min($least, [lindex [tile_offsets u_tile$index] 0])}]
    }
}
puts [format "cts: %d delay buffers at the tree's root, least notch offset %.1f ps" $root_delays $least]

foreach index {0 1 2 3 4 5 6 7} {
    calibrate_chain u_tile$index
}

# Repairs keep the clock cells as they stand
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[string match clknet* [$net getName]] || [$net getSigType] eq "CLOCK" || [regexp {^(u_tile[0-7]_)?(core|ring)_clk_} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
free_pockets
settle_pockets
detailed_placement

# The legaliser and the repairs move the clock cells a little; a chain
# whose tile has drifted over 10 ps is trimmed again on the placed cells,
# and the pockets are packed again, up to three times
proc trim_drifted {} {
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set drifted {}
        foreach index {0 1 2 3 4 5 6 7} {
            if {[worst_offset [tile_offsets u_tile$index]] > 10.0} {
                lappend drifted u_tile$index
            }
        }
        if {![llength $drifted]} break
        foreach name $drifted {
            calibrate_chain $name
        }
        free_pockets
        settle_pockets
        detailed_placement
    }
}
trim_drifted

# The top's flops form their chains, leaf by leaf
cluster_scan_stitch $build/scan_chains.txt

# The scan outputs' port buffers now take the chains, and are kept as well
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        [[lindex [[$bterm getNet] getITerms] 0] getInst] setDoNotTouch 1
    }
}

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

trim_drifted

# Notch flops against each tile's port registers: the clock pin's arrival
# plus the tile's latency to them
estimate_parasitics -placement
foreach corner $cluster_corners {
    set scene [string tolower $corner]
    set worst 0
    foreach index {0 1 2 3 4 5 6 7} {
        set port_registers [port_arrival u_tile$index $corner]
        set gaps {}
        foreach arrival [notch_arrival [tile_data_nets u_tile$index] $scene] {
            lappend gaps [expr {$arrival - $port_registers}]
        }
        set low [tcl::mathfunc::min {*}$gaps]
        set high [tcl::mathfunc::max {*}$gaps]
        set worst [expr {max($worst, abs($low), abs($high))}]
        puts [format "cts: %s u_tile%d, %d notch flops clocked %+.1f to %+.1f ps from the port registers" \
            $corner $index [llength $gaps] $low $high]
    }
    puts [format "cts: %s worst notch offset %.1f ps" $corner $worst]
}

# Hold on the boundary paths at FF, and the hold buffers on them
set boundary_pins [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"]
with_output_to_variable text {report_checks -path_delay min -scene ff -to $boundary_pins -format end}
puts $text
set hold_cells 0
foreach index {0 1 2 3 4 5 6 7} {
    set nets [tile_data_nets u_tile$index]
    set seen {}
    for {set hop 0} {$hop < 12 && [llength $nets]} {incr hop} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]] || ![string match hold* [$inst getName]]} continue
                dict set seen [$inst getName] 1
                incr hold_cells
                foreach pin [$inst getITerms] {
                    if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
}
set all_hold 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr all_hold
    }
}
puts "cts: $hold_cells hold buffers on the tiles' data nets, $all_hold in all"

report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
