# Cluster fill, detailed routing and the final views

set cluster_from grt
set cluster_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_cluster/setup.tcl
source flow/conv_cluster/pocket_cells.tcl
source flow/conv_cluster/clock_chains.tcl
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
source flow/conv_cluster/cut_out.tcl
set tiles [cut_out_tiles]
filler_placement $fillers
put_back_tiles $tiles
global_connect

# A pass that must reach the GDS bounds the router's rounds in
# CLUSTER_DRT_ITERATIONS, and its record gives the markers left
set rounds {}
if {[info exists ::env(CLUSTER_DRT_ITERATIONS)] && $::env(CLUSTER_DRT_ITERATIONS) ne ""} {
    set rounds [list -droute_end_iter $::env(CLUSTER_DRT_ITERATIONS)]
}
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 {*}$rounds
detailed_route -check_only -output_drc $build/reports/route_check.rpt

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
