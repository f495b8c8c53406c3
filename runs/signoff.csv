name,figure,value
cluster,bench_contended_output_rate,1
cluster,bench_core_latency_spread,0
cluster,bench_north_south_latency,10
cluster,bench_west_east_latency,20
cluster,cell_area_um2,896.816
cluster,core_area_um2,87371.7
cluster,die_area_um2,88735
cluster,excepted_endpoints,308
cluster,exceptions,8
cluster,hold_slack_ns,0.012566
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,364.679
cluster,setup_slack_ns,0.024717
cluster,synth_cells,1122
cluster,timed_endpoints,7838
cluster,wire_length_um,178118
router,bench_contended_output_rate,1
router,bench_core_latency_spread,0
router,bench_north_south_latency,10
router,bench_west_east_latency,20
router,cell_area_um2,3648.88
router,core_area_um2,7828.53
router,die_area_um2,8215.42
router,excepted_endpoints,0
router,exceptions,2
router,hold_slack_ns,0.007087
router,period_ns,1
router,power_mw,45.2152
router,setup_slack_ns,0.019903
router,synth_cells,23007
router,timed_endpoints,11660
router,wire_length_um,217140
