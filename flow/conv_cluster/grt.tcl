# Cluster global routing on M2 to M7, and repair on the global routes

set cluster_from cts
set cluster_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_cluster/setup.tcl
source tools/layout_estimates.tcl
layout_estimates_from_rules $kit_dir/rcx_patterns.rules
source flow/conv_cluster/pocket_cells.tcl
source flow/conv_cluster/clock_chains.tcl
source $build/tile_latency.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set buffer_cell BUFx4_ASAP7_75t_L

# Signals up to M7, where the spine's buses run over the tiles; the tiles'
# abstracts block M1 to M6. Each layer counts only the share of its tracks
# that detailed routing can fill, and overflow stops the route here.
cluster_route_capacity
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
cluster_report grt_first

# The routed clock wires move the trunk and the tree apart by tens of
# picoseconds, so the tile pins' chains are trimmed again on the global
# routes, each change rerouted at once
proc notch_report {stage} {
    set worst 0
    foreach index {0 1 2 3 4 5 6 7} {
        set offsets [tile_offsets u_tile$index]
        set worst [expr {max($worst, [worst_offset $offsets])}]
        puts [format "%s: u_tile%d, notch flops %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF from the port registers" \
            $stage $index {*}$offsets]
    }
    puts [format "%s: worst notch offset %.1f ps" $stage $worst]
    return $worst
}
notch_report grt_first

set chain_estimate {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -start_incremental
foreach index {0 1 2 3 4 5 6 7} {
    calibrate_chain u_tile$index
}
free_pockets

# Repair on the routed estimates, rerouting the nets that it touches. The
# notch cells are freed for the repair and packed again after it.
# Setup repair changes the cells of failing paths alone. Its finishing step
# sizes every cell together and buffered 23,343 nets against switching
# neighbours over the tiles, which no limit asks for, and left the worst
# slack at -185 ps where the step before had reached +24 ps.
repair_timing -setup -few_cells
repair_timing -hold -hold_margin 5
repair_timing -setup -few_cells
settle_pockets
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The legaliser moves the chains' buffers a little; a drifted chain is
# trimmed once more
set drifted {}
foreach index {0 1 2 3 4 5 6 7} {
    if {[worst_offset [tile_offsets u_tile$index]] > 10.0} {
        lappend drifted u_tile$index
    }
}
if {[llength $drifted]} {
    global_route -start_incremental
    foreach name $drifted {
        calibrate_chain $name
    }
    free_pockets
    repair_timing -hold -hold_margin 5
    settle_pockets
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# A last hold pass on the packed pockets
global_route -start_incremental
free_pockets
repair_timing -hold -hold_margin 5
settle_pockets
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Detailed routing starts only where a route of the whole design made
# afresh keeps every gcell edge within the usable shares. The check routes
# a copy; the routes from which the chains were trimmed stay, since a new
# route of the clock nets moved notch offsets by up to 69 ps. Edges over
# the shares are counted from its report.
check_routability -report_file $build/reports/congestion_final.rpt
set report [open $build/reports/congestion_final.rpt]
set overflow [regexp -all -line {^violation type:} [read $report]]
close $report
puts "grt: $overflow gcell edges over the usable shares in a fresh route"

notch_report grt
cluster_report grt

# Judged here, before detailed routing: a layout that still misses setup by
# over 5% of the period (47 ps), or hold at all, is saved apart and goes no
# further. A pass that must reach the GDS whatever its timing sets lower
# bars in CLUSTER_GRT_SETUP_PS, CLUSTER_GRT_HOLD_PS and CLUSTER_GRT_OVERFLOW,
# and its record says so.
set setup_bar -47.0
set hold_bar 0.0
if {[info exists ::env(CLUSTER_GRT_SETUP_PS)] && $::env(CLUSTER_GRT_SETUP_PS) ne ""} {
    set setup_bar $::env(CLUSTER_GRT_SETUP_PS)
}
if {[info exists ::env(CLUSTER_GRT_HOLD_PS)] && $::env(CLUSTER_GRT_HOLD_PS) ne ""} {
    set hold_bar $::env(CLUSTER_GRT_HOLD_PS)
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "grt: setup %.1f ps and hold %.1f ps on the global routes, against bars of %.1f and %.1f ps" $setup $hold $setup_bar $hold_bar]
set overflow_bar 0
if {[info exists ::env(CLUSTER_GRT_OVERFLOW)] && $::env(CLUSTER_GRT_OVERFLOW) ne ""} {
    set overflow_bar $::env(CLUSTER_GRT_OVERFLOW)
}
if {$setup < $setup_bar || $hold < $hold_bar || $overflow > $overflow_bar} {
    save_stage grt_rejected
    error [format "grt: setup %.1f ps, hold %.1f ps and %d edges over the usable shares on the global routes; detailed routing is not started" $setup $hold $overflow]
}
save_stage grt
