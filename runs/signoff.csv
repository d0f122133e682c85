name,figure,value
conv_cluster,bench_cycles,3324
conv_cluster,bench_mac_utilization_pct,100
conv_cluster,bench_macs_per_cycle,128
conv_cluster,bench_sparse_issue_efficiency_pct,100
conv_cluster,bench_sparse_load_beats_per_cycle,0.418
conv_cluster,bench_steady_end_ns,4286.3
conv_cluster,bench_steady_load_beats_per_cycle,1
conv_cluster,bench_steady_start_ns,3581.7
conv_cluster,cell_area_um2,8699.4
conv_cluster,core_area_um2,264806
conv_cluster,die_area_um2,264982
conv_cluster,excepted_endpoints,71
conv_cluster,exceptions,13
conv_cluster,hold_slack_ns,0.008488
conv_cluster,max_delays_ns,14.937
conv_cluster,period_ns,0.937
conv_cluster,power_mw,675.808
conv_cluster,setup_slack_ns,0.035512
conv_cluster,synth_cells,31075
conv_cluster,timed_endpoints,70831
conv_cluster,wire_length_um,973421
conv_cluster_eco_1_1,bench_cycles,3324
conv_cluster_eco_1_1,bench_mac_utilization_pct,100
conv_cluster_eco_1_1,bench_macs_per_cycle,128
conv_cluster_eco_1_1,bench_sparse_issue_efficiency_pct,100
conv_cluster_eco_1_1,bench_sparse_load_beats_per_cycle,0.418
conv_cluster_eco_1_1,bench_steady_end_ns,4286.3
conv_cluster_eco_1_1,bench_steady_load_beats_per_cycle,1
conv_cluster_eco_1_1,bench_steady_start_ns,3581.7
conv_cluster_eco_1_1,cell_area_um2,8789.16
conv_cluster_eco_1_1,core_area_um2,264806
conv_cluster_eco_1_1,die_area_um2,264982
conv_cluster_eco_1_1,excepted_endpoints,71
conv_cluster_eco_1_1,exceptions,13
conv_cluster_eco_1_1,hold_slack_ns,0.008497
conv_cluster_eco_1_1,max_delays_ns,14.937
conv_cluster_eco_1_1,period_ns,0.937
conv_cluster_eco_1_1,power_mw,675.965
conv_cluster_eco_1_1,setup_slack_ns,0.036623
conv_cluster_eco_1_1,synth_cells,31075
conv_cluster_eco_1_1,timed_endpoints,70831
conv_cluster_eco_1_1,wire_length_um,973804
conv_cluster_eco_1_2,bench_cycles,3324
conv_cluster_eco_1_2,bench_mac_utilization_pct,100
conv_cluster_eco_1_2,bench_macs_per_cycle,128
conv_cluster_eco_1_2,bench_sparse_issue_efficiency_pct,100
conv_cluster_eco_1_2,bench_sparse_load_beats_per_cycle,0.418
conv_cluster_eco_1_2,bench_steady_end_ns,4286.3
conv_cluster_eco_1_2,bench_steady_load_beats_per_cycle,1
conv_cluster_eco_1_2,bench_steady_start_ns,3581.7
conv_cluster_eco_1_2,cell_area_um2,8789.16
conv_cluster_eco_1_2,core_area_um2,264806
conv_cluster_eco_1_2,die_area_um2,264982
conv_cluster_eco_1_2,excepted_endpoints,71
conv_cluster_eco_1_2,exceptions,13
conv_cluster_eco_1_2,hold_slack_ns,0.008497
conv_cluster_eco_1_2,max_delays_ns,14.937
conv_cluster_eco_1_2,period_ns,0.937
conv_cluster_eco_1_2,power_mw,676.004
conv_cluster_eco_1_2,setup_slack_ns,0.036659
conv_cluster_eco_1_2,synth_cells,31075
conv_cluster_eco_1_2,timed_endpoints,70831
conv_cluster_eco_1_2,wire_length_um,973804
conv_tile,bench_cycles,3324
conv_tile,bench_mac_utilization_pct,100
conv_tile,bench_macs_per_cycle,128
conv_tile,bench_sparse_issue_efficiency_pct,100
conv_tile,bench_sparse_load_beats_per_cycle,0.418
conv_tile,bench_steady_end_ns,4286.3
conv_tile,bench_steady_load_beats_per_cycle,1
conv_tile,bench_steady_start_ns,3581.7
conv_tile,cell_area_um2,7118.71
conv_tile,core_area_um2,30285.4
conv_tile,die_area_um2,30369.7
conv_tile,excepted_endpoints,750
conv_tile,exceptions,12
conv_tile,hold_slack_ns,0.005949
conv_tile,max_delays_ns,31.574
conv_tile,period_ns,0.937
conv_tile,power_mw,82.1061
conv_tile,setup_slack_ns,0.034663
conv_tile,synth_cells,35903
conv_tile,timed_endpoints,44522
conv_tile,wire_length_um,335381
conv_tile_eco_1_1,bench_cycles,3324
conv_tile_eco_1_1,bench_mac_utilization_pct,100
conv_tile_eco_1_1,bench_macs_per_cycle,128
conv_tile_eco_1_1,bench_sparse_issue_efficiency_pct,100
conv_tile_eco_1_1,bench_sparse_load_beats_per_cycle,0.418
conv_tile_eco_1_1,bench_steady_end_ns,4286.3
conv_tile_eco_1_1,bench_steady_load_beats_per_cycle,1
conv_tile_eco_1_1,bench_steady_start_ns,3581.7
conv_tile_eco_1_1,cell_area_um2,7186.85
conv_tile_eco_1_1,core_area_um2,30285.4
conv_tile_eco_1_1,die_area_um2,30369.7
conv_tile_eco_1_1,excepted_endpoints,754
conv_tile_eco_1_1,exceptions,12
conv_tile_eco_1_1,hold_slack_ns,0.006033
conv_tile_eco_1_1,max_delays_ns,31.574
conv_tile_eco_1_1,period_ns,0.937
conv_tile_eco_1_1,power_mw,82.1237
conv_tile_eco_1_1,setup_slack_ns,0.035243
conv_tile_eco_1_1,synth_cells,35590
conv_tile_eco_1_1,timed_endpoints,44526
conv_tile_eco_1_1,wire_length_um,337496
conv_tile_eco_1_2,bench_cycles,3324
conv_tile_eco_1_2,bench_mac_utilization_pct,100
conv_tile_eco_1_2,bench_macs_per_cycle,128
conv_tile_eco_1_2,bench_sparse_issue_efficiency_pct,100
conv_tile_eco_1_2,bench_sparse_load_beats_per_cycle,0.418
conv_tile_eco_1_2,bench_steady_end_ns,4286.3
conv_tile_eco_1_2,bench_steady_load_beats_per_cycle,1
conv_tile_eco_1_2,bench_steady_start_ns,3581.7
conv_tile_eco_1_2,cell_area_um2,7186.85
conv_tile_eco_1_2,core_area_um2,30285.4
conv_tile_eco_1_2,die_area_um2,30369.7
conv_tile_eco_1_2,excepted_endpoints,754
conv_tile_eco_1_2,exceptions,12
conv_tile_eco_1_2,hold_slack_ns,0.006031
conv_tile_eco_1_2,max_delays_ns,31.574
conv_tile_eco_1_2,period_ns,0.937
conv_tile_eco_1_2,power_mw,82.1286
conv_tile_eco_1_2,setup_slack_ns,0.035243
conv_tile_eco_1_2,synth_cells,36094
conv_tile_eco_1_2,timed_endpoints,44546
conv_tile_eco_1_2,wire_length_um,337943
