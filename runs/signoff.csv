name,figure,value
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
