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

# The abstract covers every layer that it uses with one obstruction, so it
# depends only on the outline and the pins and can be committed and compared
# from build to build. The writer's own stamp line is replaced by ours.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set file [open $views/$design.lef]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $views/$design.lef w]
  puts $file "# Abstract of $design: outline, pins and whole-layer obstructions, from flow/common/views.tcl"
  foreach line [lrange $lines 0 end-1] {
    if {![string match "# generated-by:*" $line]} {
      puts $file $line
    }
  }
  close $file
  write_verilog $views/$design.v
}
