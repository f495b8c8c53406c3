# Detailed route of either level

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
source $flow_dir/$::env(LEVEL)/finish_settings.tcl
open_stage 5_1_grt
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
read_guides $::env(BUILD_DIR)/5_1_grt.guide

detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
run_hook detail_route
check_antennas -report_file $::env(BUILD_DIR)/route_antenna.txt

write_db $::env(BUILD_DIR)/5_route.odb
write_def $::env(BUILD_DIR)/5_route.def
