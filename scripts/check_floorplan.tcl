# Holds a placed conv_tile and the flow's settings to the floorplan and scan
# targets. Run by the layout tool with CHECK_DB set; exits 1 on any failure.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
read_db $::env(CHECK_DB)
stage_settings

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "floorplan check: pass $name"
    } else {
        incr failed
        puts "floorplan check: FAIL $name: $detail"
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Notch: 40 um wide and 70 um tall at the die's south-west corner, where
# the right column of the cluster, placed R0, faces the spine and the south
# edge
set notch [notch_box]
set notch_width [expr {round(40.0 * $dbu)}]
set notch_height [expr {round(70.0 * $dbu)}]
verdict notch_blockage [expr {[llength $notch] == 4
    && [lindex $notch 0] == [$die xMin] && [lindex $notch 1] == [$die yMin]
    && [lindex $notch 2] - [lindex $notch 0] == $notch_width
    && [lindex $notch 3] - [lindex $notch 1] == $notch_height}] "no 40 x 70 um hard blockage at the south-west corner: $notch"
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

# Utilization over the L, cells and SRAMs: 52%, give or take the taps and
# repair buffers that come after the outline is set
set utilization [utilization_over_l]
verdict utilization [expr {abs($utilization - 52.0) <= 2.0}] [format "%.1f%% over the L, against 52 +- 2" $utilization]

# Keep-out: obstructions over the notch on M1 to M6, each within 0.1 um of
# its edges, and no cell, row or grid shape inside
set slack [expr {round(0.1 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0
            && [$box xMax] >= $notch_x1 - $slack && [$box yMax] >= $notch_y1 - $slack} {
            set covered 1
        }
    }
    verdict keepout_$layer $covered "no obstruction covers the notch on $layer"
}
set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [box_of $inst] $notch]} { lappend intruders [$inst getName] }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] instances in the notch, such as [lindex $intruders 0]"
set rows 0
foreach row [$block getRows] {
    if {[overlap [box_of $row] $notch]} { incr rows }
}
verdict keepout_rows [expr {$rows == 0}] "$rows rows reach into the notch"
set shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} { incr shapes }
        }
    }
}
verdict keepout_grid [expr {$shapes == 0}] "$shapes supply shapes inside the notch"

# Pins: signal ports on the notch's east edge (M4) or north edge (M5),
# supply pins on M6 alone
set strays {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                set ok [expr {$layer eq "M6"}]
            } else {
                set east [expr {$layer eq "M4" && [$box xMin] == $notch_x1
                    && [$box yMin] >= $notch_y0 && [$box yMax] <= $notch_y1}]
                set north [expr {$layer eq "M5" && [$box yMin] == $notch_y1
                    && [$box xMin] >= $notch_x0 && [$box xMax] <= $notch_x1}]
                set ok [expr {$east || $north}]
            }
            if {!$ok} { lappend strays "[$bterm getName] ($layer)" }
        }
    }
}
verdict pin_sides [expr {![llength $strays]}] "[llength $strays] pins off their edge, such as [lindex $strays 0]"

# Routing layers: the tile routes on M1 to M6 only
verdict routing_layers [expr {[$block getMaxRoutingLayer] == 6}] \
    "signals route up to layer [$block getMaxRoutingLayer], not M6"

# Macros by master and name
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Edge of a macro that carries its pins, and the side it faces
proc pin_edge {inst} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        return [list [$box xMin] -1]
    }
    return [list [$box xMax] 1]
}

# Free width in front of a macro's pin edge, up to the next macro or die edge
proc free_width {inst} {
    global macros die
    lassign [pin_edge $inst] edge side
    set box [$inst getBBox]
    set limit [expr {$side > 0 ? [$die xMax] : [$die xMin]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$o yMin] >= [$box yMax] || [$o yMax] <= [$box yMin]} continue
        if {$side > 0 && [$o xMin] >= $edge} { set limit [expr {min($limit, [$o xMin])}] }
        if {$side < 0 && [$o xMax] <= $edge} { set limit [expr {max($limit, [$o xMax])}] }
    }
    return [expr {abs($limit - $edge)}]
}

# Activation banks: upright across their arm, 42 um deep from the outer
# edge, the pin edge facing at least 14 um of the lane's own area
set banks [macros_of fakeram7_256x32]
set lanes [llength $banks]
set arm_lanes [expr {($lanes + 1) / 2}]
set wrong {}
foreach inst $banks {
    regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    set upright [expr {[$inst getOrient] in {R0 MY} && [$box dy] == round(42.0 * $dbu)}]
    if {$lane < $arm_lanes} {
        set at_edge [expr {[$box yMin] == [$die yMin]}]
    } else {
        set at_edge [expr {[$die yMax] - [$box yMax] < round(0.1 * $dbu)}]
    }
    set facing [expr {[free_width $inst] >= round(14.0 * $dbu)}]
    if {!($upright && $at_edge && $facing)} {
        lappend wrong "lane $lane ([$inst getOrient], at edge $at_edge, faces [format %.1f [um [free_width $inst]]] um)"
    }
}
verdict activation_banks [expr {$lanes >= 6 && ![llength $wrong]}] "$lanes banks; [join $wrong {, }]"

# Weight banks: standing on the notch, their pin edges facing each other
# across the channel between them, the one on the notch flush with the
# die's west edge
set weights [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [macros_of fakeram_256x128]]
lassign $weights west_bank east_bank
set ok [expr {[llength $weights] == 2}]
if {$ok} {
    set west_box [$west_bank getBBox]
    set east_box [$east_bank getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    set ok [expr {$gap > 0 && [$west_box xMin] == [$die xMin]
        && [$west_box yMin] >= $notch_y1 && [$west_box yMin] - $notch_y1 <= round(2.0 * $dbu)
        && [$east_box yMin] == [$west_box yMin]
        && [lindex [pin_edge $west_bank] 1] > 0 && [lindex [pin_edge $east_bank] 1] < 0
        && [free_width $west_bank] == $gap && [free_width $east_bank] == $gap}]
}
verdict weight_banks $ok "the weight banks do not stand on the notch facing each other"

# Psum banks: between the arms, within 60 um of the reflex corner
set far {}
foreach inst [macros_of fakeram_256x64] {
    lassign [box_of $inst] x0 y0 x1 y1
    set dx [expr {max(0, $x0 - $notch_x1, $notch_x1 - $x1)}]
    set dy [expr {max(0, $y0 - $notch_y1, $notch_y1 - $y1)}]
    if {hypot($dx, $dy) > 60.0 * $dbu || $y0 < round(42.0 * $dbu)} { lappend far [$inst getName] }
}
verdict psum_banks [expr {![llength $far] && [llength [macros_of fakeram_256x64]] == 2}] "away from the reflex corner: $far"

# Scan: no plain flop is left, and every scan flop's enable comes from
# scan_en through buffers and an even number of inverters at most
set enable [[$block findBTerm scan_en] getNet]
proc source_net {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$inversions % 2 ? "NULL" : $net}]
}
set plain 0
set scan 0
set loose {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} { incr plain }
    if {[string match SDFH* $name]} {
        incr scan
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [source_net $net] ne $enable} { lappend loose [$inst getName] }
    }
}
verdict scan_flops [expr {$plain == 0 && $scan > 0}] "$plain plain flops left beside $scan scan flops"
verdict scan_enable [expr {![llength $loose]}] "[llength $loose] scan flops without scan_en, such as [lindex $loose 0]"

# Chains: scan_in[c] to scan_out[c] through buffers and the flops alone,
# three of core_clk flops and one of ring_clk flops, every scan flop in
# exactly one, and none ending on a synchronizer's first stage
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
            }
        }
        set nets [lsearch -all -inline -not $next NULL]
    }
    return $found
}

set domain {}
foreach inst [scan_domain core_clk] { dict set domain [$inst getName] core_clk }
foreach inst [scan_domain ring_clk] { dict set domain [$inst getName] ring_clk }
set chained {}
set faults {}
foreach chain {0 1 2 3} clock {core_clk core_clk core_clk ring_clk} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last ""
    set length 0
    while {1} {
        set next [expr {$net eq "NULL" ? {} : [chain_successors $net]}]
        if {[llength $next] != 1} {
            lappend faults "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] successors)"
            break
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $next" }
            if {$last ne "" && [regexp {\.stage1(\$.*)?$} [$last getName]]} { lappend faults "chain $chain ends on [$last getName]" }
            break
        }
        set name [$next getName]
        if {[dict exists $chained $name]} {
            lappend faults "chain $chain meets $name a second time"
            break
        }
        dict set chained $name $chain
        if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
            lappend faults "chain $chain holds $name, which is not on $clock"
        }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    puts "floorplan check: chain $chain, $length flops on $clock"
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr loose }
}
if {$loose} { lappend faults "$loose scan flops in no chain" }
verdict scan_chains [expr {![llength $faults]}] [join [lrange $faults 0 2] {; }]

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
