# Hand-off views at one corner: parasitics and timing model, and the LEF and
# netlist in the slow corner's session

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
open_stage 6_final

# The input drivers stay out of the model, since the level above times its own.
set ::writing_timing_model 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set extract_options {}
run_hook extract
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
