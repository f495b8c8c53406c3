# Cluster global route, with repair on the routed estimates

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/cluster/settings.tcl
source $flow_dir/cluster/finish_settings.tcl
open_stage 4_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# The routers' abstracts block M1 to M5, so the top row's core links cross
# the bottom row on M6 and M7 without further settings.
global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
check_placement -verbose

set antenna_violations [check_antennas -report_file $::env(BUILD_DIR)/grt_antenna.txt]
puts "Antenna violations after global route: $antenna_violations"

estimate_parasitics -global_routing
report_stage_timing $::env(BUILD_DIR)/grt_timing.txt
report_wire_length -summary -global_route >> $::env(BUILD_DIR)/grt_timing.txt

write_guides $::env(BUILD_DIR)/5_1_grt.guide
write_db $::env(BUILD_DIR)/5_1_grt.odb
write_def $::env(BUILD_DIR)/5_1_grt.def
