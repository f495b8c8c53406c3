# laypnr's detailed_route can stop with a few markers beside macro pins
# (an SRAM read data pin sits 24 nm from the end of the macro's M4 VDD rail).
# finish_route mends what it can and returns the count left.
set remaining [finish_route]
puts "Markers left after finish_route: $remaining"

# Setup and hold on extracted parasitics, with routing after each round.
# The estimates before routing missed the long input wires, and the router
# came out 17 ps short on two of them.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults]
detailed_route -check_only -output_drc $::env(BUILD_DIR)/route_drc.rpt
