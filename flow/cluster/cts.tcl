# Cluster clock trees, balanced against the routers' own insertion delay, and repair at both corners

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/cluster/settings.tcl
source $flow_dir/cluster/finish_settings.tcl
open_stage 3_place
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# The routers' clock pins are sinks whose latency comes from their timing
# model, so the tree reaches them early by that much.
estimate_parasitics -placement
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $::env(BUILD_DIR)/cts_timing.txt
report_threshold_mix

write_db $::env(BUILD_DIR)/4_cts.odb
write_def $::env(BUILD_DIR)/4_cts.def
