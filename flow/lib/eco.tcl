# ECO stages shared by both levels: change lists, placement in fill, held
# wiring and the footprint report

# Change list: one change a line, its kind first; # starts a comment
proc eco_changes {file} {
    set changes {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        dict lappend changes [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $changes
}

# Flops of chain c in shift order, traced from scan_in[c] through buffers and
# inverters: repair left inverter pairs on some scan paths. An odd count of
# inverters between two flops is an error.
proc eco_scan_trace {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next ""
        set nets [list [list $net 0]]
        while {$next eq "" && [llength $nets]} {
            set deeper {}
            foreach entry $nets {
                lassign $entry net parity
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        if {$parity} { error "scan: [$inst getName] takes an inverted scan input" }
                        set next $inst
                    } elseif {[regexp {^(BUF|HB)} $master]} {
                        lappend deeper [list [[$inst findITerm Y] getNet] $parity]
                    } elseif {[string match INV* $master]} {
                        lappend deeper [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
                    }
                }
            }
            set nets {}
            foreach entry $deeper {
                if {[lindex $entry 0] ne "NULL"} { lappend nets $entry }
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# Chains of a stitched design as traced from the scan inputs: one line per
# chain with its clock port, then the flops in shift order with their masters
proc scan_write_orders {spec file} {
    set lines {}
    set chain 0
    foreach {clock_port count} $spec {
        for {set part 0} {$part < $count} {incr part} {
            set flops [eco_scan_trace $chain]
            lappend lines "chain $chain $clock_port [llength $flops]"
            foreach inst $flops {
                lappend lines "  [$inst getName] [[$inst getMaster] getName]"
            }
            incr chain
        }
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

# Stitch a freshly swapped netlist in the shift order of file, each flop
# taking the master that it has there. A flop of inserts (new name, name it
# follows) goes into the chain right behind the flop that it follows. Returns
# the report lines of the chain file.
proc scan_apply_orders {file inserts} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set channel [open $file]
    set chains {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) (\S+) \d+$} $line -> chain clock_port]} {
            lappend chains [list $chain $clock_port {}]
        } elseif {[regexp {^  (\S+) (\S+)$} $line -> name master]} {
            lset chains end 2 [concat [lindex $chains end 2] [list [list $name $master]]]
        }
    }
    close $channel

    set report [list "# chain position instance; a bit is inverted once for every flop it passes"]
    foreach entry $chains {
        lassign $entry chain clock_port members
        set order {}
        foreach member $members {
            lassign $member name master
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "scan: $name of chain $chain is not in the netlist" }
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [$db findMaster $master]
            }
            lappend order $inst
            foreach {added after} $inserts {
                if {$after eq [string map {\\ {}} $name]} {
                    set new [$block findInst [string map {[ \\[ ] \\]} $added]]
                    if {$new eq "NULL"} { error "scan: inserted flop $added is not in the netlist" }
                    lappend order $new
                }
            }
        }

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $net
            set net [scan_net [$inst findITerm QN] "[$inst getName]_scan"]
        }
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set buffer ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set buffer [$iterm getInst] }
        }
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        foreach iterm [$old getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { scan_prune [$iterm getInst] }
        }

        set length [llength $order]
        lappend report "chain $chain clock $clock_port flops $length inversions $length"
        set position 0
        foreach inst $order {
            lappend report "$chain $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
    }
    return $report
}

# Cells of the start: name, master, place and state
proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc eco_is_fill {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

# After a netlist update: cells that came, and start cells that went. A came
# cell that reuses a gone cell's name counts as both, and is named anew with
# prefix, so that no new cell takes the name of a start cell; the others,
# new registers among them, keep the names of the new netlist.
proc eco_sort_cells {start prefix} {
    set block [ord::get_db_block]
    set came {}
    set gone {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            lassign [dict get $start $name] master x y
            if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
                dict set present $name 1
                continue
            }
        }
        lappend came $inst
    }
    dict for {name cell} $start {
        if {![dict exists $present $name]} { lappend gone [list $name {*}$cell] }
    }
    set count 0
    foreach inst $came {
        if {![dict exists $start [$inst getName]]} continue
        while {[$block findInst $prefix$count] ne "NULL"} { incr count }
        $inst rename $prefix$count
        incr count
    }
    return [list $came $gone]
}

# Place new cells in the fill: take out all fill, hold every other cell,
# legalize, and put back each filler that the new cells leave free, under its
# own name and place. The gaps left beside new cells get fill of their own.
# No new cell goes under a box of avoid, where held wires would shut in its
# pins.
# Returns the names of the fillers that went.
proc eco_place {new fillers prefix {avoid {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set fills {}
    set held {}
    set is_new {}
    foreach inst $new { dict set is_new [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[eco_is_fill $inst]} {
            lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        } elseif {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    set blockages {}
    foreach box $avoid {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }

    # Every placed cell's span in its row, so that a filler goes back only
    # where nothing stands; fill of the start goes back before fill of
    # earlier ECO rounds
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set order [concat [lsearch -all -inline -not -glob $fills {eco_*}] [lsearch -all -inline -glob $fills {eco_*}]]
    set gone {}
    foreach fill $order {
        lassign $fill name master x y orient
        set cell [$db findMaster $master]
        set x1 [expr {$x + [$cell getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span sx0 sx1
                if {$x < $sx1 && $x1 > $sx0} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend gone $name
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend taken $y [list $x $x1]
    }
    filler_placement -prefix $prefix $fillers
    global_connect
    check_placement -verbose
    return $gone
}

# Hold the wires of nets during an ECO route. The router moves the wires of
# other nets to make way for new ones, whatever their wire type or
# dont_touch, but it leaves special nets alone. Each held net's wire is
# detached and its shapes stand in as special wiring while the ECO nets
# are routed; eco_release puts the original wire back.
proc eco_hold {nets} {
    set held {}
    set shape [odb::dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    return $held
}

proc eco_release {held} {
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# A new cell can stand where held wires shut in one of its pins, and the
# router then stops. Held nets with a shape on M1, M2 or V1 over a pin of a
# new cell are let go and routed again with the ECO nets. Returns the nets still held
# and the names of those let go.
proc eco_free_cells {held insts {areas {}}} {
    set block [ord::get_db_block]
    set margin [expr {[$block getDefUnits] / 40}]
    set boxes {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set box [$iterm getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set kept {}
    set freed {}
    foreach entry $held {
        lassign $entry net wire swire
        set over 0
        foreach sbox [$swire getWires] {
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
                    set over 1
                    break
                }
            }
            if {$over} break
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M1"} continue
            } elseif {[[$sbox getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
                    set over 1
                    break
                }
            }
            if {$over} break
        }
        if {$over} {
            odb::dbSWire_destroy $swire
            $net clearSpecial
            $wire attach $net
            odb::dbWire_destroy $wire
            lappend freed [$net getName]
        } else {
            lappend kept $entry
        }
    }
    return [list $kept $freed]
}

# Signal nets of every cell's pins, for cells that the netlist update lets go
proc eco_cell_nets {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
            }
        }
        if {[llength $pins]} { dict set cells [$inst getName] $pins }
    }
    return $cells
}

# Pins of every net that has wire
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Logic that the change leaves dead stays where it stood, on the nets that
# fed it, with its output open where the net lives on with another driver:
# no start cell goes, and no net loses a pin. Nets that the update dropped
# with the dead logic come back under their names. Returns the cells and
# the nets made again.
proc eco_keep_gone {gone cell_nets} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kept {}
    set remade {}
    foreach cell $gone {
        lassign $cell name master x y orient status
        if {[eco_is_fill_master [$db findMaster $master]]} { error "eco: filler $name went in the netlist update" }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        lappend kept $inst
    }
    foreach inst $kept {
        set name [$inst getName]
        if {![dict exists $cell_nets $name]} continue
        foreach {pin direction net_name} [dict get $cell_nets $name] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                lappend remade $net_name
            } elseif {$direction ne "INPUT" && $net_name ni $remade} {
                continue
            }
            [$inst findITerm $pin] connect $net
        }
    }
    return [list $kept $remade]
}

proc eco_is_fill_master {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

# Shapes of a net's wire on one layer, as a sorted list of boxes
proc eco_layer_boxes {net layer_names} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] in $layer_names} {
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $layer_names} {
            set box [$shape getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $boxes]
}

# Nets with wire on layer, and their boxes there
proc eco_layer_map {layer_names} {
    set map {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set boxes [eco_layer_boxes $net $layer_names]
        if {[llength $boxes]} { dict set map [$net getName] $boxes }
    }
    return $map
}

# A net that must keep its wire on an upper layer but takes new loads hands
# them to a cell beside its driver: a copy of the driving gate on the same
# inputs, or a buffer where a register drives it. The net itself then grows
# at most a stub at its driver. Returns the new cells.
proc eco_tap_buffers {nets new_pins master prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    set count 0
    foreach net_name $nets {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} { error "eco: $net_name has no driving cell for a tap" }
        set source [$driver getInst]
        while {[$block findInst $prefix$count] ne "NULL"} { incr count }
        set tap [odb::dbNet_create $block ${prefix}${count}_net]
        if {[$source findITerm CLK] eq "NULL"} {
            set cell [odb::dbInst_create $block [$source getMaster] $prefix$count]
            foreach iterm [$source getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm getNet] ne "NULL"} {
                    [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            [$cell findITerm [[$driver getMTerm] getName]] connect $tap
        } else {
            set cell [odb::dbInst_create $block [$db findMaster $master] $prefix$count]
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $tap
        }
        lassign [$source getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        foreach pin [dict get $new_pins $net_name] {
            lassign [split $pin /] inst_name term
            set iterm [[$block findInst $inst_name] findITerm $term]
            $iterm disconnect
            $iterm connect $tap
        }
        lappend cells $cell
        incr count
    }
    return $cells
}

# Route the nets whose pins changed since pins_ref, those without wire and
# those named in also, on M2 to M5. Every other net is held; so are nets
# with M6 wire and the clock nets, even where they pass over a new cell. A
# tapped net keeps its own layers and only grows. Fails if any M6 wire
# differs from m6_ref.
proc eco_route {pins_ref m6_ref tapped new_cells also drc_file} {
    set block [ord::get_db_block]
    set pins_now [eco_net_pins]
    set touched {}
    set hold {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins_ref $name] || [dict get $pins_ref $name] ne [dict get $pins_now $name]
            || [$net getWire] eq "NULL" || $name in $also} {
            lappend touched $name
        } else {
            lappend hold $net
        }
    }
    set held [eco_hold $hold]
    set keep {}
    set loose {}
    foreach entry $held {
        set net [lindex $entry 0]
        if {[$net getSigType] eq "CLOCK" || [dict exists $m6_ref [$net getName]]} {
            lappend keep $entry
        } else {
            lappend loose $entry
        }
    }
    lassign [eco_free_cells $loose $new_cells] loose freed
    set lower {}
    foreach name [concat $touched $freed] {
        if {$name ni $tapped} { lappend lower $name }
    }
    layout_net_layers $lower M2-M5
    set narrow {}
    foreach name $::eco_narrow {
        if {$name in $touched} { lappend narrow $name }
    }
    if {[llength $narrow]} { layout_net_layers $narrow M2-M3 }
    puts "eco: [llength $touched] nets routed, [llength $freed] more over new cells, [expr {[llength $keep] + [llength $loose]}] held"

    # A start cell's pin on a routed net can be shut in too, where the net
    # lost the wire into it: the router names the pin and stops, the held
    # nets over that cell go, and the route starts again. The router's own
    # markers are not judged here: it counts the held nets' shapes against
    # their own pins. The check after the release judges the layout.
    for {set round 0} {1} {incr round} {
        set failed [catch {tee -variable output [list detailed_route -output_drc $drc_file -verbose 1]} message]
        if {!$failed} break
        if {$round == 8 || ![regexp {No access point for (\S+)/} $output -> shut]} {
            error "eco: route stopped: $message"
        }
        lassign [eco_free_cells $loose [list [$block findInst $shut]]] loose more
        if {![llength $more]} { error "eco: no held net to let go for $shut" }
        puts "eco: round $round let [llength $more] held nets go over $shut"
        set more_lower {}
        foreach name $more {
            if {$name ni $tapped} { lappend more_lower $name }
        }
        layout_net_layers $more_lower M2-M5
        lappend freed {*}$more
    }
    eco_release [concat $keep $loose]

    set m6_after [eco_layer_map $::eco_upper_layers]
    if {$m6_after ne $m6_ref} {
        set differ 0
        dict for {name boxes} $m6_ref {
            if {![dict exists $m6_after $name] || [dict get $m6_after $name] ne $boxes} {
                incr differ
                puts "eco: M6 of $name moved"
            }
        }
        dict for {name boxes} $m6_after {
            if {![dict exists $m6_ref $name]} {
                incr differ
                puts "eco: M6 of $name is new"
            }
        }
        error "eco: M6 wires of $differ nets differ from the start"
    }
    set ::eco_routed [concat $::eco_routed $touched $freed]
}

# Boxes of the router's markers, grown by margin um, in database units
proc eco_marker_boxes {file margin} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set boxes {}
    if {![file exists $file]} { return {} }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
        }
    }
    close $channel
    return $boxes
}

set ::eco_routed {}
set ::eco_upper_layers {M6}
set ::eco_narrow {}

# Inputs of start cells that the netlist update moved to other nets or
# swapped among themselves. The update does this where its solver gives up
# on proving a net equal, as on a multiplier's inner nets, and rebuilds the
# signal from other nets at a cost in delay; a swap leaves the held wires
# on the wrong pins. Such an input goes back to its start net where that net is
# still there with its start driver; the equivalence checks then judge the
# result. Scan inputs stay as the update left them, since new flops join
# the chains there. Returns the pins put back.
proc eco_restore_inputs {start cell_nets drivers} {
    set block [ord::get_db_block]
    set restored {}
    dict for {name pins} $cell_nets {
        if {![dict exists $start $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue

        # Inputs swapped among themselves go back where they were
        set was {}
        set now {}
        foreach {pin direction net_name} $pins {
            if {$direction ne "INPUT" || $pin in {SI SE}} continue
            set net [[$inst findITerm $pin] getNet]
            lappend was $pin $net_name
            lappend now $pin [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        if {$was ne $now && [lsort [dict values $was]] eq [lsort [dict values $now]]} {
            foreach {pin net_name} $was {
                set iterm [$inst findITerm $pin]
                $iterm disconnect
            }
            foreach {pin net_name} $was {
                [$inst findITerm $pin] connect [$block findNet $net_name]
            }
            lappend restored "$name (swapped pins)"
            continue
        }
        foreach {pin direction net_name} $pins {
            if {$direction ne "INPUT" || $pin in {SI SE}} continue
            set iterm [$inst findITerm $pin]
            set now [$iterm getNet]
            if {$now ne "NULL" && [$now getName] eq $net_name} continue
            set old [$block findNet $net_name]
            if {$old eq "NULL" || ![dict exists $drivers $net_name]} continue
            set driver ""
            foreach other [$old getITerms] {
                if {[$other getIoType] eq "OUTPUT"} { set driver "[[$other getInst] getName]/[[$other getMTerm] getName]" }
            }
            if {$driver ne [dict get $drivers $net_name]} continue
            $iterm disconnect
            $iterm connect $old
            lappend restored "$name/$pin"
        }
    }
    return $restored
}

# Driver of every net, as cell/pin
proc eco_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                dict set drivers [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $drivers
}

# New cells that drive nothing, and then the new cells that fed only them
proc eco_sweep {cells} {
    set block [ord::get_db_block]
    set swept 0
    set again 1
    while {$again} {
        set again 0
        set alive {}
        foreach inst $cells {
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "OUTPUT"} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
            }
            if {$used} {
                lappend alive $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr swept
            set again 1
        }
        set cells $alive
    }
    return [list $cells $swept]
}

# Take every wire off the nets, and put each back on its net afterwards.
# Commands that change cells, the netlist update and timing repair among
# them, drop the wires of every net that they touch, even where a swap of
# threshold leaves the pins where they were.
proc eco_detach_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend wires [$net getName] $wire
        }
    }
    return $wires
}

# Returns the wires of nets that are gone, by name
proc eco_attach_wires {wires} {
    set block [ord::get_db_block]
    set orphans {}
    foreach {name wire} $wires {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict set orphans $name $wire
            continue
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $wire attach $net
    }
    return $orphans
}

# Close the incremental global route. It takes wire off every net on a cell
# that changed, threshold swaps included; the wires of nets whose pins did
# not change are kept off the route and put back after it.
proc eco_end_incremental {pins_before} {
    set block [ord::get_db_block]
    set pins_now [eco_net_pins]
    set wires {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL" || ![dict exists $pins_before $name]} continue
        if {[dict get $pins_before $name] ne [dict get $pins_now $name]} continue
        $wire detach
        lappend wires $name $wire
    }
    global_route -end_incremental
    eco_attach_wires $wires
}

# Nets with wire in boxes, M6 and clock nets left out
proc eco_nets_in_boxes {boxes m6_ref} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $m6_ref [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bbox [$wire getBBox]
        if {$bbox eq "NULL" || $bbox eq ""} continue
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} { set near 1; break }
        }
        if {!$near} continue
        $shapes begin $wire
        set hit 0
        while {!$hit && [$shapes next $shape]} {
            set b [$shape getBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} { set hit 1; break }
            }
        }
        if {$hit} { lappend found [$net getName] }
    }
    return $found
}

# Check the routed design and route again, with the nets at each marker,
# until no marker is left
proc eco_clean {pins_ref m6_ref tapped drc_file} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 6} {incr round} {
        detailed_route -check_only -output_drc $drc_file
        set boxes [eco_marker_boxes $drc_file 0.3]
        if {![llength $boxes]} { return $round }
        set nets [eco_nets_in_boxes $boxes $m6_ref]
        puts "eco: check round $round, [llength $boxes] markers, [llength $nets] nets at them routed again"
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        eco_route $pins_ref $m6_ref $tapped {} $nets $drc_file.route
    }
    error "eco: markers left after the check rounds"
}

# Boxes of M1, M2 and V1 of the nets that the ECO route never lets go,
# clock nets and nets with wire on M6, where a new cell could have a pin
# that no route can reach. The cells on nets with M6 wire are kept clear by
# twelve sites as well, more than the widest filler: where the fill beside
# one changed, the router looked for ways into its pins again, and with its
# nets held it found none (a pin of _37147_) and wired other nets across it.
proc eco_keep_boxes {m6_ref {sites 12}} {
    set block [ord::get_db_block]
    set boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set margin [expr {$sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![dict exists $m6_ref [$net getName]]} continue
        if {[$net getSigType] ne "CLOCK" && $sites > 0} {
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {[[$via getBottomLayer] getName] ne "M1"} continue
            } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            set box [$shape getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Cells that a timing repair changed or added since before; a start cell
# among them is an error, since the repair holds them all
proc eco_repaired {start before} {
    set block [ord::get_db_block]
    set repaired {}
    dict for {name cell} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {[dict exists $start $name]} { error "eco: timing repair removed start cell $name" }
            continue
        }
        if {[lindex $cell 0] ne [[$inst getMaster] getName]} {
            if {[dict exists $start $name]} { error "eco: timing repair changed start cell $name" }
            lappend repaired $inst
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend repaired $inst }
    }
    return $repaired
}

# Start cells that stand elsewhere than at the start
proc eco_moved {start} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] || [eco_is_fill $inst]} continue
        lassign [dict get $start $name] master x y orient
        if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
    }
    return $moved
}

# Put start cells, fill included, back where they stood: hold repair makes
# room for its buffers by shifting neighbours a site, held or not
proc eco_restore_places {start} {
    set block [ord::get_db_block]
    set moved [eco_moved $start]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![eco_is_fill $inst] || ![dict exists $start $name]} continue
        lassign [dict get $start $name] master x y orient
        if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
    }
    foreach name $moved {
        lassign [dict get $start $name] master x y orient
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    return $moved
}
