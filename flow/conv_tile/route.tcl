# conv_tile fill and detailed routing

set tile_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_tile/setup.tcl
stage_open $build grt $sdc scan_en
set_propagated_clock [all_clocks]

# Fill every gap in the rows, in every threshold, since a gap takes the
# implant of its neighbours. It goes in before detailed routing because the
# decap cells carry M1 shapes that the router must route around.
set fillers {}
foreach vt $kit_vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $build/reports/route_check.rpt

stage_save $build route
