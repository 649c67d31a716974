name,figure,value
knn_part,bench_bist_cycles,5141
knn_part,bench_column_mqps,20.6
knn_part,bench_latency_cycles,71
knn_part,bench_mqps,138.4
knn_part,bench_query_cycles,60
knn_part,cell_area_um2,5317.87
knn_part,core_area_um2,22711.2
knn_part,die_area_um2,24058.6
knn_part,excepted_endpoints,0
knn_part,exceptions,6
knn_part,hold_slack_ns,0.002613
knn_part,period_ns,1
knn_part,power_mw,64.5937
knn_part,setup_slack_ns,0.012586
knn_part,synth_cells,36516
knn_part,timed_endpoints,28932
knn_part,wire_length_um,264193
knn_top,bench_bist_cycles,5141
knn_top,bench_column_mqps,20.6
knn_top,bench_latency_cycles,71
knn_top,bench_mqps,138.4
knn_top,bench_query_cycles,60
knn_top,cell_area_um2,5186.22
knn_top,core_area_um2,283564
knn_top,die_area_um2,288674
knn_top,excepted_endpoints,524
knn_top,exceptions,22
knn_top,hold_slack_ns,-0.002247
knn_top,max_delays_ns,1
knn_top,period_ns,1
knn_top,power_mw,523.772
knn_top,setup_slack_ns,-0.005959
knn_top,synth_cells,20808
knn_top,timed_endpoints,43316
knn_top,wire_length_um,588846
