name,figure,value
conv_cluster,bench_cycles,3324
conv_cluster,bench_mac_utilization_pct,100
conv_cluster,bench_macs_per_cycle,128
conv_cluster,bench_sparse_issue_efficiency_pct,100
conv_cluster,bench_sparse_load_beats_per_cycle,0.418
conv_cluster,bench_steady_end_ns,4286.3
conv_cluster,bench_steady_load_beats_per_cycle,1
conv_cluster,bench_steady_start_ns,3581.7
conv_cluster,cell_area_um2,8789.16
conv_cluster,core_area_um2,264806
conv_cluster,die_area_um2,264982
conv_cluster,excepted_endpoints,71
conv_cluster,exceptions,13
conv_cluster,hold_slack_ns,0.008497
conv_cluster,max_delays_ns,14.937
conv_cluster,period_ns,0.937
conv_cluster,power_mw,675.965
conv_cluster,setup_slack_ns,0.036623
conv_cluster,synth_cells,31075
conv_cluster,timed_endpoints,70831
conv_cluster,wire_length_um,973804
conv_tile,bench_cycles,3324
conv_tile,bench_mac_utilization_pct,100
conv_tile,bench_macs_per_cycle,128
conv_tile,bench_sparse_issue_efficiency_pct,100
conv_tile,bench_sparse_load_beats_per_cycle,0.418
conv_tile,bench_steady_end_ns,4286.3
conv_tile,bench_steady_load_beats_per_cycle,1
conv_tile,bench_steady_start_ns,3581.7
conv_tile,cell_area_um2,7186.85
conv_tile,core_area_um2,30285.4
conv_tile,die_area_um2,30369.7
conv_tile,excepted_endpoints,754
conv_tile,exceptions,12
conv_tile,hold_slack_ns,0.006033
conv_tile,max_delays_ns,31.574
conv_tile,period_ns,0.937
conv_tile,power_mw,82.1237
conv_tile,setup_slack_ns,0.035243
conv_tile,synth_cells,35590
conv_tile,timed_endpoints,44526
conv_tile,wire_length_um,337496
