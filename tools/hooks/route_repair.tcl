# laypnr's routed repair, with area priced low against the period
# (set_opt_config, RSZ-9933), a route for every gain (-all_gains) and the
# extra rounds it offers. Each detailed route gets a time limit, since the
# router can spend most of an hour on the last markers beside an SRAM corner.
set_opt_config -area_per_period 20
repair_routed_timing -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults] \
  -route_args [list -droute_time_limit 2400]
set remaining [finish_route]
puts "Markers left after finish_route: $remaining"
detailed_route -check_only -output_drc $::env(BUILD_DIR)/repair_drc.rpt
