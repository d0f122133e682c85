# conv_tile ECO on the released routed tile: the functional patch, dead
# logic kept in place, new cells in the fill, and a route of the touched
# nets on M2 to M5 with every other wire held

set tile_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_tile/setup.tcl
source flow/lib/eco.tcl
source flow/lib/spares.tcl
source flow/conv_tile/eco_pads.tcl
source tools/layout_eco.tcl
set base $::env(ECO_BASE)
set changes [eco_changes $::env(ECO_CHANGES)]
file mkdir $build/reports

read_db $base/final/conv_tile.odb
stage_settings
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Start state
set start [eco_snapshot]
set cell_nets [eco_cell_nets]
set drivers [eco_drivers]
set pins_before [eco_net_pins]
set m6_before [eco_layer_map M6]

# Functional patch. The wires are taken off while the netlist is updated,
# which would otherwise drop the wires of every net it changes, and put back
# after it, so that the router only extends the nets that took new pins.
global_route -start_incremental
set wires [eco_detach_wires]
puts "eco: nets with new pins [layout_take_netlist $build/target.v]"
set orphans [eco_attach_wires $wires]
lassign [eco_sort_cells $start eco_] came gone
lassign [eco_keep_gone $gone $cell_nets] kept remade
foreach name $remade {
    if {[dict exists $orphans $name] && ![catch {[dict get $orphans $name] attach [$block findNet $name]}]} {
        dict unset orphans $name
    }
}
puts "eco: [llength $came] cells came, [llength $kept] dead cells kept in place, [llength $remade] of their nets made again, [dict size $orphans] of them without their wire"
set restored [eco_restore_inputs $start $cell_nets $drivers]
lassign [eco_sweep $came] came swept
puts "eco: [llength $restored] moved inputs of start cells put back ([join $restored {, }]), [llength $came] new cells left after $swept went dead"

# Nets of the start that took new pins. Those with wire on M6, which the
# cluster routes between, take their new loads through a buffer at their
# driver.
set pins_after [eco_net_pins]
set grown {}
set new_pins {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name]} continue
    set added {}
    foreach pin $pins {
        if {$pin ni [dict get $pins_before $name]} { lappend added $pin }
    }
    if {[llength $added]} {
        lappend grown $name
        dict set new_pins $name $added
    }
}
set tapped {}
foreach name $grown {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} continue
    if {[dict exists $m6_before $name]} {
        lappend tapped $name
    }
}
set taps [eco_tap_buffers $tapped $new_pins BUFx2_ASAP7_75t_L eco_tap_]
puts "eco: [llength $grown] start nets took new pins, [llength $tapped] with M6 wire through a tap"
set new_cells [concat $came $taps]

# Spare cells, about 1% of the start's cells, in sets near the logic of
# each 24 um square of the tile
set logic_cells 0
dict for {name cell} $start {
    set master [[ord::get_db] findMaster [lindex $cell 0]]
    if {![$master isBlock] && ![eco_is_fill_master $master] && ![string match *TAPCELL* [$master getName]]} {
        incr logic_cells
    }
}
set places [spare_places 24 20]
set per_set [expr {max(8, int(round(0.01 * $logic_cells / [llength $places])))}]
lassign [spare_add $places $per_set L spare] spare_cells tie_nets
set ::eco_narrow $tie_nets
puts "eco: [llength $spare_cells] spare and tie cells in [llength $places] sets of $per_set, against $logic_cells start cells"
lappend new_cells {*}$spare_cells

# Placement in the fill
set fillers {}
foreach vt $kit_vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
set keep_boxes [eco_keep_boxes $m6_before]
puts "eco: [llength $keep_boxes] boxes of clock and M6 nets kept free of new cells"
set fill_gone [eco_place $new_cells $fillers eco_fill_ $keep_boxes]
puts "eco: [llength $fill_gone] fillers made room"

set new_cells {}
foreach inst [$block getInsts] {
    if {![eco_is_fill $inst] && ![dict exists $start [$inst getName]]} { lappend new_cells $inst }
}
eco_end_incremental $pins_before
eco_route $pins_before $m6_before $tapped $new_cells {} $build/reports/eco_route_drc.rpt
eco_clean $pins_before $m6_before $tapped $build/reports/eco_route_check.rpt

# Timing repair of the new cells alone, on the extracted routes: every start
# cell is held, and nets with M6 wire take no buffer. The cells that it
# changes are placed again and their nets routed. A repair on placement
# estimates before the route left the new logic 30 ps short; threshold swaps
# of start cells and copies of weak start gates were tried as well and are
# left out (markers that the check rounds could not clear, 3,172 markers
# beside the copies).
set upper_nets [lmap name [dict keys $m6_before] {$block findNet $name}]
set before_repair [eco_snapshot]
set pins_repair [eco_net_pins]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set start_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} { lappend start_cells $inst }
}
set wires [eco_detach_wires]
set_dont_touch [concat $start_cells $spare_cells $upper_nets]
repair_timing -setup -setup_margin 30 -skip_cell_moves -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5 -skip_cell_moves
unset_dont_touch [concat $start_cells $upper_nets]
eco_attach_wires $wires
set repaired [eco_repaired $start $before_repair]
set put_back [eco_restore_places $start]
puts "eco: [llength $put_back] start cells that the repair shifted put back ([join $put_back {, }])"
puts "eco: timing repair on the routes changed or added [llength $repaired] cells"
if {[llength $repaired]} {
    set also {}
    foreach inst $repaired {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend also [[$iterm getNet] getName] }
        }
    }
    global_route -start_incremental
    lappend fill_gone {*}[eco_place $repaired $fillers eco_refill2_ $keep_boxes]
    eco_end_incremental $pins_repair
    eco_route $pins_repair $m6_before $tapped $repaired [lsort -unique $also] $build/reports/eco_repair_drc.rpt
    eco_clean $pins_repair $m6_before $tapped $build/reports/eco_repair_check.rpt
}
detailed_route -check_only -output_drc $build/reports/eco_route_check.rpt
set moved [eco_moved $start]
if {[llength $moved]} { error "eco: start cells moved: [join $moved {, }]" }

# Metal change of the grid: the SRAM pads at a legal height, which the
# cluster's drc reads without the SRAMs' own layout
foreach entry [dict get $changes pads] {
    eco_pad_height {*}$entry
}

write_db $build/eco.odb
write_def $build/eco.def

# Footprint
set lines [list \
    "cells_added [llength $new_cells]" \
    "dead_cells_kept [llength $kept]" \
    "tap_buffers [llength $taps]" \
    "fillers_removed [llength $fill_gone]" \
    "nets_routed [llength [lsort -unique $::eco_routed]]"]
set channel [open $build/reports/eco.txt w]
puts $channel [join $lines \n]
close $channel
set channel [open $build/reports/eco_fill_removed.txt w]
puts $channel [join $fill_gone \n]
close $channel
puts [join $lines \n]
