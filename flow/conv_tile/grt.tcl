# conv_tile global routing on M2 to M6, and repair on the global routes

set tile_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_tile/setup.tcl
stage_open $build cts $sdc scan_en
set_propagated_clock [all_clocks]

# Global routes, the layers from the stage settings: no signal above M6
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report $build grt_first

# Repair on the routed estimates, rerouting the nets that it touches
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# Antennas, with bridges or repeaters, since the kit has no diode. Its LEF
# carries no antenna rules, so both steps find nothing here; they stay for
# a kit that has them.
repair_antennas -ratio_margin 10
check_antennas -report_file $build/reports/antenna.rpt

estimate_parasitics -global_routing
stage_report $build grt
clock_report $build grt

# Judged here, before detailed routing. Overflow has already stopped the
# global route; a layout that still misses setup by over 5% of the period
# (47 ps), or hold at all, is saved apart and goes no further.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < -47.0 || $hold < 0.0} {
    stage_save $build grt_rejected
    error [format "grt: setup %.1f ps, hold %.1f ps on the global routes; detailed routing is not started" $setup $hold]
}
stage_save $build grt
