# Router abstract for the cluster: LEF and a slow-corner timing model

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/router/settings.tcl
open_stage 3_place

# The port drivers stay out of the model, since the cluster adds its own.
set ::writing_timing_model 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/zrtr_router.lef
write_timing_model -library_name zrtr_router_slow -cell_name zrtr_router \
  $::env(BUILD_DIR)/zrtr_router_slow.lib
