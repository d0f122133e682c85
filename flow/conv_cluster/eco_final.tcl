# conv_cluster final views after the ECO: database, DEF, netlist and
# parasitics, as the route stage writes them

set cluster_from eco
set cluster_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_cluster/setup.tcl
source $::env(CLUSTER_LATENCY)
set_propagated_clock [all_clocks]
cluster_layers

set final $build/final
file mkdir $final
write_db $final/conv_cluster.odb
write_def $final/conv_cluster.def
write_verilog $final/conv_cluster.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final/conv_cluster.spef
foreach corner [string tolower $cluster_corners] {
    read_spef -corner $corner $final/conv_cluster.spef
}
cluster_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.electrical.txt
report_worst_slack -max
report_worst_slack -min
