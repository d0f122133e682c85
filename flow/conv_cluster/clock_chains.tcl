# Clock chains of the tile pins: notch flops, offsets and the chains

# Parasitics after each change to a chain: placement estimates until the
# global routes exist, which then take over
set chain_estimate {estimate_parasitics -placement}
proc chain_refresh {} {
    global chain_estimate
    uplevel #0 $chain_estimate
}

# Notch flops: the top's flops on a tile's data nets, or a few buffers away
proc notch_flops {nets} {
    set found {}
    for {set hop 0} {$hop < 4 && [llength $nets]} {incr hop} {
        set next {}
        foreach net $nets {
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    if {[[$other getMTerm] getName] in {D QN}} {
                        lappend found $inst
                    }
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

proc clock_arrival {pin scene {clock core_clk}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean core clock arrival of a tile's notch flops, from the tile's data nets
proc notch_arrival {nets scene} {
    set arrivals {}
    foreach inst [notch_flops $nets] {
        set arrival [clock_arrival [$inst getName]/CLK $scene]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

proc tile_data_nets {name} {
    set nets {}
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {core_clk ring_clk}} {
            lappend nets $net
        }
    }
    return $nets
}

proc tile_pin_location {name clock} {
    set box [[[[ord::get_db_block] findInst $name] findITerm $clock] getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

proc chain_buffer {name clock location tag} {
    global buffer_cell
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/$clock] \
        -location $location -buffer_name ${name}_${clock}_$tag -net_name ${name}_${clock}_$tag
    set pin [[ord::get_db_block] findInst $name]
    place_near [[[[$pin findITerm $clock] getNet] getFirstOutput] getInst]
}

# A clock cell takes the free place nearest to it in its pocket, around the
# pocket's fixed cells, and is locked there, so that the packing of the
# pockets, which would move it by up to 30 um, leaves it alone
# A cell put at a tile's pin may stand partly on the tile, so its target is
# drawn into the nearest pocket first.
proc place_near {inst} {
    global packed_areas
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best inf
    foreach area $packed_areas {
        lassign $area x0 y0 x1 y1
        set cx [expr {min(max($x, $x0), $x1)}]
        set cy [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set best $distance
            set target [list $area $cx $cy]
        }
    }
    lassign $target area cx cy
    pack_cells $area [list [list $inst $cx $cy]]
    $inst setPlacementStatus LOCKED
}

# Buffers of a pin's chain stand evenly along the way from its tap
proc spread_chain {name clock} {
    global tap
    set block [ord::get_db_block]
    set chain {}
    set net [[[$block findInst $name] findITerm $clock] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string first "${name}_${clock}_" [$inst getName]] != 0} break
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    lassign $tap($name/$clock) x0 y0
    lassign [tile_pin_location $name $clock] x1 y1
    set count [llength $chain]
    set index 0
    foreach inst $chain {
        set share [expr {$count > 1 ? double($index) / ($count - 1) : 1.0}]
        $inst setPlacementStatus PLACED
        $inst setLocation [ord::microns_to_dbu [expr {$x0 + ($x1 - $x0) * $share}]] \
            [ord::microns_to_dbu [expr {$y0 + ($y1 - $y0) * $share}]]
        incr index
    }
    return $count
}

# A clock buffer placed by hand, with its output net
proc new_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
    }
    return $output
}

# Repeaters from y0 to y1 on the centre line, the last at y1
proc trunk_segment {input y0 y1 name} {
    global spine_mid trunk_cell
    set steps [expr {max(1, int(ceil(abs($y1 - $y0) / 100.0)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [new_buffer $trunk_cell ${name}_$step $spine_mid $y $net]
    }
    return $net
}

# Slew of the rising edge at a pin, the greater one
proc pin_slew {pin scene} {
    with_output_to_variable text {report_slews -scenes $scene -digits 2 [get_pins $pin]}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
        error "clock chains: no slew at $pin: $text"
    }
    return $slew
}

# Tile latency to the port registers at the pin's edge, between the edges
# at which it was measured (tile_latency.tcl), and along the last step
# beyond them
proc port_latency {corner slew} {
    global tile_port_latency_slew
    set table $tile_port_latency_slew($corner)
    set count [expr {[llength $table] / 2}]
    for {set index 1} {$index < $count} {incr index} {
        lassign [lrange $table [expr {2 * $index - 2}] [expr {2 * $index + 1}]] s0 l0 s1 l1
        if {$slew <= $s1 || $index == $count - 1} {
            return [expr {$l0 + ($l1 - $l0) * ($slew - $s0) / double($s1 - $s0)}]
        }
    }
}

# Mean clock arrival of a tile's port registers: its pin's arrival plus
# the tile's latency at the pin's edge
proc port_arrival {name corner} {
    set scene [string tolower $corner]
    set pin $name/core_clk
    expr {[clock_arrival $pin $scene] + [port_latency $corner [pin_slew $pin $scene]]}
}

# Notch flops against each tile's port registers, as the least and most
# offset at each corner; positive when the notch flops are later
proc tile_offsets {name} {
    set nets [tile_data_nets $name]
    set offsets {}
    foreach corner {SS FF} {
        set scene [string tolower $corner]
        set port_registers [port_arrival $name $corner]
        set gaps {}
        foreach arrival [notch_arrival $nets $scene] {
            lappend gaps [expr {$arrival - $port_registers}]
        }
        lappend offsets [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]
    }
    return $offsets
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]
}

proc chain_remove {name} {
    set block [ord::get_db_block]
    set pin [[$block findInst $name] findITerm core_clk]
    set last [[[$pin getNet] getFirstOutput] getInst]
    set before [[$last findITerm A] getNet]
    set after [$pin getNet]
    $pin disconnect
    unset_dont_touch [get_cells [$last getName]]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $after
    $pin connect $before
}

proc chain_length {name} {
    set block [ord::get_db_block]
    set count 0
    set net [[[$block findInst $name] findITerm core_clk] getNet]
    while {1} {
        set inst [[$net getFirstOutput] getInst]
        if {[string first "${name}_core_clk_" [$inst getName]] != 0} break
        incr count
        set net [[$inst findITerm A] getNet]
    }
    return $count
}

# A chain grows by a buffer at the pin while that brings the worst offset
# over both corners down, and otherwise shrinks while that does; it keeps
# at least one buffer
proc calibrate_chain {name} {
    set offsets [tile_offsets $name]
    set moves 0
    foreach direction {add remove} {
        while {$moves < 24} {
            if {$direction eq "add"} {
                chain_buffer $name core_clk [tile_pin_location $name core_clk] delay
            } elseif {[chain_length $name] > 1} {
                chain_remove $name
            } else {
                break
            }
            chain_refresh
            set trial [tile_offsets $name]
            if {[worst_offset $trial] >= [worst_offset $offsets]} {
                if {$direction eq "add"} {
                    chain_remove $name
                } else {
                    chain_buffer $name core_clk [tile_pin_location $name core_clk] delay
                }
                    chain_refresh
                break
            }
            set offsets $trial
            incr moves
        }
        if {$moves} break
    }
    # The buffer at the pin then takes the size that fits best, which
    # trims the offset in steps of a few picoseconds
    set block [ord::get_db_block]
    set last [[[[$block findInst $name] findITerm core_clk] getNet] getFirstOutput]
    set last [$last getInst]
    unset_dont_touch [get_cells [$last getName]]
    set best [list [worst_offset $offsets] [[$last getMaster] getName] $offsets]
    set location [$last getLocation]
    foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
        $last swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        $last setPlacementStatus PLACED
        $last setLocation {*}$location
        place_near $last
        chain_refresh
        set trial [tile_offsets $name]
        if {[worst_offset $trial] < [lindex $best 0]} {
            set best [list [worst_offset $trial] ${size}_ASAP7_75t_L $trial]
        }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $last setPlacementStatus PLACED
    $last setLocation {*}$location
    place_near $last
    set offsets [lindex $best 2]
    chain_refresh
    set_dont_touch [get_cells [$last getName]]

    puts [format "cts: %s, %d buffers in the chain, notch flops %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF from the port registers" \
        $name [chain_length $name] {*}$offsets]
}

# Buffers of a tile's core clock chain, from the one at the pin back
proc chain_cells {name} {
    set block [ord::get_db_block]
    set cells {}
    set net [[[$block findInst $name] findITerm core_clk] getNet]
    while {1} {
        set inst [[$net getFirstOutput] getInst]
        if {[string first "${name}_core_clk_" [$inst getName]] != 0} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

# Widest skew between a tile's notch flops and its port registers over both
# corners, with the spread of the port registers about their mean
# (tile_port_spread) and the notch flops' arrivals given per scene
proc pair_skew {name notch} {
    global tile_port_spread
    set worst 0.0
    foreach corner {SS FF} {
        set scene [string tolower $corner]
        lassign [dict get $notch $scene] first last
        lassign $tile_port_spread($corner) below above
        set ports [port_arrival $name $corner]
        set worst [expr {max($worst, abs($last - ($ports + $below)), abs($first - ($ports + $above)))}]
    }
    return $worst
}

proc notch_span {name} {
    set nets [tile_data_nets $name]
    set span {}
    foreach scene {ss ff} {
        set arrivals [notch_arrival $nets $scene]
        dict set span $scene [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $span
}

# The chain's buffer nearest its tap goes, and the tap drives the rest: on
# the east column that is the buffer at the spine, which keeps a buffer
# beside the pin. Returns the tap's net.
proc chain_remove_first {name} {
    set inst [lindex [chain_cells $name] end]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    unset_dont_touch [get_cells [$inst getName]]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $held
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}
