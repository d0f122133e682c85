# conv_cluster ECO on the cluster base: the tile's new views under the same
# abstract, spare sets in the pockets, the spine and the south strip, and a
# route of their tie nets with every other wire held

set cluster_from start
set cluster_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_cluster/setup.tcl
source flow/conv_cluster/pocket_cells.tcl
source flow/conv_cluster/cut_out.tcl
source flow/lib/eco.tcl
source flow/lib/spares.tcl
source tools/layout_eco.tcl
source $::env(CLUSTER_LATENCY)
set_propagated_clock [all_clocks]
cluster_layers
set block [ord::get_db_block]
file mkdir $build/reports

set start [eco_snapshot]
set pins_before [eco_net_pins]
set ::eco_upper_layers {M6 M7}
set upper_before [eco_layer_map $::eco_upper_layers]

# Spare cells, about 1% of the top's own cells, in each 24 um square that
# holds the top's logic: the pockets, the spine and the south strip. Each
# set aims at its square's fill, since at the square's logic the pockets
# had no room and the legaliser took a set up to 56 um away.
set logic_cells 0
dict for {name cell} $start {
    set master [[ord::get_db] findMaster [lindex $cell 0]]
    if {[$master isCore] && ![eco_is_fill_master $master] && [$master getType] ne "CORE_WELLTAP"} {
        incr logic_cells
    }
}
set places [spare_places 24 20 fill]
set per_set [expr {max(8, int(round(0.01 * $logic_cells / [llength $places])))}]
lassign [spare_add $places $per_set L spare] spare_cells tie_nets
set ::eco_narrow $tie_nets
puts "eco: [llength $spare_cells] spare and tie cells in [llength $places] sets of $per_set, against $logic_cells top cells"

# Placement in the fill, with the tiles taken out so that the notch rows
# count as free, and the spine's blockages lifted
set fillers {}
foreach vt $kit_vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
# Only the held wires' own shapes are kept free here: with the tile's margin
# around every cell on an M6 or M7 net, the pockets had no room left, and the
# legaliser took spare sets up to 57 um away
set keep_boxes [eco_keep_boxes $upper_before 0]
global_route -start_incremental
set spine_boxes [lift_spine_blockages]
set tiles [cut_out_tiles]
set fill_gone [eco_place $spare_cells $fillers eco_fill_ $keep_boxes]
put_back_tiles $tiles
restore_spine_blockages $spine_boxes
global_connect
puts "eco: [llength $fill_gone] fillers made room"
eco_end_incremental $pins_before

eco_route $pins_before $upper_before {} $spare_cells {} $build/reports/eco_route_drc.rpt
eco_clean $pins_before $upper_before {} $build/reports/eco_route_check.rpt

write_db $build/eco.odb
write_def $build/eco.def

set lines [list \
    "cells_added [llength $spare_cells]" \
    "spare_sets [llength $places]" \
    "fillers_removed [llength $fill_gone]" \
    "nets_routed [llength [lsort -unique $::eco_routed]]"]
set channel [open $build/reports/eco.txt w]
puts $channel [join $lines \n]
close $channel
set channel [open $build/reports/eco_fill_removed.txt w]
puts $channel [join $fill_gone \n]
close $channel
puts [join $lines \n]
