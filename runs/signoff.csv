name,figure,value
cluster,bench_contended_output_rate,1
cluster,bench_core_latency_spread,0
cluster,bench_north_south_latency,10
cluster,bench_rate_window_end_ns,7729.5
cluster,bench_rate_window_start_ns,6729.5
cluster,bench_west_east_latency,20
cluster,cell_area_um2,902.721
cluster,core_area_um2,87371.7
cluster,die_area_um2,88735
cluster,excepted_endpoints,308
cluster,exceptions,8
cluster,hold_slack_ns,0.014827
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,167.392
cluster,setup_slack_ns,0.050309
cluster,synth_cells,1124
cluster,timed_endpoints,7846
cluster,wire_length_um,178697
cluster_eco,bench_contended_output_rate,1
cluster_eco,bench_core_latency_spread,0
cluster_eco,bench_north_south_latency,10
cluster_eco,bench_rate_window_end_ns,7729.5
cluster_eco,bench_rate_window_start_ns,6729.5
cluster_eco,bench_west_east_latency,20
cluster_eco,cell_area_um2,860.993
cluster_eco,core_area_um2,87371.7
cluster_eco,die_area_um2,88735
cluster_eco,excepted_endpoints,308
cluster_eco,exceptions,8
cluster_eco,hold_slack_ns,0.011813
cluster_eco,max_delays_ns,1
cluster_eco,period_ns,1
cluster_eco,power_mw,167.417
cluster_eco,setup_slack_ns,0.03287
cluster_eco,synth_cells,1121
cluster_eco,timed_endpoints,7838
cluster_eco,wire_length_um,184516
router,bench_contended_output_rate,1
router,bench_core_latency_spread,0
router,bench_north_south_latency,10
router,bench_rate_window_end_ns,7729.5
router,bench_rate_window_start_ns,6729.5
router,bench_west_east_latency,20
router,cell_area_um2,3691.09
router,core_area_um2,7828.53
router,die_area_um2,8215.42
router,excepted_endpoints,0
router,exceptions,2
router,hold_slack_ns,0.00934
router,period_ns,1
router,power_mw,20.6449
router,setup_slack_ns,0.015793
router,synth_cells,22323
router,timed_endpoints,12198
router,wire_length_um,208163
router_eco,bench_contended_output_rate,1
router_eco,bench_core_latency_spread,0
router_eco,bench_north_south_latency,10
router_eco,bench_rate_window_end_ns,7729.5
router_eco,bench_rate_window_start_ns,6729.5
router_eco,bench_west_east_latency,20
router_eco,cell_area_um2,3603.94
router_eco,core_area_um2,7828.53
router_eco,die_area_um2,8215.42
router_eco,excepted_endpoints,0
router_eco,exceptions,2
router_eco,hold_slack_ns,0.008078
router_eco,period_ns,1
router_eco,power_mw,20.6529
router_eco,setup_slack_ns,0.013751
router_eco,synth_cells,22732
router_eco,timed_endpoints,11718
router_eco,wire_length_um,207362
