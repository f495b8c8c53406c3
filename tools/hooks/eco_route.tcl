# laypnr's detailed_route can leave a few markers where the ECO's wires meet
# the routed block. finish_route mends what it can and returns the count left.
set remaining [finish_route]
puts "Markers left after finish_route: $remaining"
detailed_route -check_only -output_drc $::env(BUILD_DIR)/eco_route_drc.rpt
