# conv_tile clock trees, then setup repair at SS and hold repair at FF

set tile_corners {SS FF}
source flow/conv_tile/setup.tcl
stage_open $build place $sdc scan_en

# The SRAMs leave the clock net while the trees are built. The tree builder
# would put them on a macro tree of their own, clocked apart from the flops
# that feed them; they join the register tree afterwards.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Clock wires are priced on M5, where the trunks run, and not at the kit's
# default, which is 2.7 times as resistive. The skew bound keeps the builder
# from spending skew on timing, which would pull the port registers apart.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 25

# Each SRAM joins the register tree at its nearest leaf buffer. A copy of
# that buffer at the SRAM's clock pin drives the pin alone: on the leaf net
# itself the pin's 25 fF would slow the leaf's flops and clock the SRAM
# 50 ps after them. The copy hangs sram_lead levels above the leaf, so the
# SRAM is clocked about a buffer ahead of its flops. That spares 500 hold
# buffers at the SRAM inputs, which keep over 120 ps of setup slack.
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            set driver ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver $inst
                } elseif {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match SDFH* $master]} {
                    incr registers
                }
            }
            if {$registers && $driver ne ""} { lappend leaves $driver }
        }
        set nets $next
    }
    return $leaves
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sram_lead 1
dict for {name net_name} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance 0
    foreach leaf [leaf_buffers [$block findNet $net_name]] {
        lassign [$leaf getLocation] lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $leaf
            set distance $d
        }
    }
    set net [[$best findITerm A] getNet]
    for {set level 0} {$level < $sram_lead} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
    }
    $pin connect $net
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "cts: %s beside %s, %.1f um away" $name [$best getName] [expr {double($distance) / $dbu}]]
}
detailed_placement

# Chains taken leaf by leaf, now that the leaves are known
scan_restitch {core_clk 3 ring_clk 1} $build/scan_chains.txt

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report $build cts_tree
clock_report $build cts_tree

# Setup at SS, hold at FF. The fakerams ask for about 50 ps of hold at their
# inputs. Scan inputs are timed in both modes, so the shift path from each
# flop to the next gets its hold buffers here too. The margin leaves room for
# the wires that routing adds.
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report $build cts
clock_report $build cts
stage_save $build cts
