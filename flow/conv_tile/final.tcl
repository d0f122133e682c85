# conv_tile final views: DEF, database, netlist, parasitics and timing

set tile_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_tile/setup.tcl
set final_from route
if {[info exists ::env(FINAL_FROM)]} {
    set final_from $::env(FINAL_FROM)
}
stage_open $build $final_from $sdc scan_en
set_propagated_clock [all_clocks]

# Layout first: extraction drops the router's patches
set final $build/final
file mkdir $final
write_db $final/conv_tile.odb
write_def $final/conv_tile.def
write_verilog $final/conv_tile.v

# One set of extraction rules serves every corner in this kit
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final/conv_tile.spef
foreach corner [string tolower $tile_corners] {
    read_spef -corner $corner $final/conv_tile.spef
}

stage_report $build final
clock_report $build final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.electrical.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/final.hold.txt
report_worst_slack -max
report_worst_slack -min
