# Router global placement, with the scan chains stitched between two passes

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/router/settings.tcl
open_stage 2_floorplan
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The placer judges room for wires by the same global routes as the route
# stage, so it swells cells where the detailed router would run out of tracks.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# First pass for wire length, to give the chains their order
global_placement -density $place_density -routability_driven
source $flow_dir/common/scan_stitch.tcl

# Port buffers, which also root the scan enable tree
buffer_ports

# Timing-driven pass on the stitched netlist
global_placement -timing_driven -routability_driven -incremental -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/3_1_global.odb
write_def $::env(BUILD_DIR)/3_1_global.def
