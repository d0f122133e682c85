# Global route of a stage's database with each layer's capacity reduced to
# what detailed routing can use (the flow's own shares, or pairs of layer
# and adjustment), for judging a floorplan before the flow's own global
# route. The database is not saved.

set cluster_from $::env(PROBE_STAGE)
source flow/conv_cluster/setup.tcl

if {$::env(PROBE_ADJUSTMENTS) eq "flow"} {
    cluster_route_capacity
} else {
    foreach {layer adjustment} $::env(PROBE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -allow_congestion -congestion_iterations $::env(PROBE_ROUNDS) \
    -congestion_report_file $::env(PROBE_REPORT) -verbose
