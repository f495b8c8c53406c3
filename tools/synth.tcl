# Synthesis script, driven by environment variables from tools/tools.mk

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(THREADS)

# Libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written, so register-level checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
foreach define $::env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Constraints, which may source helpers from one more folder
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates placed by the RTL stay even where their enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "Clock gates held: [llength $gates]"

# Build and write. The router's outline was fixed at RTL freeze, so the
# longest search for area is worth its run time here.
set_tie_cells -per_port
synthesize -effort max -stages $out_dir/stages
write_netlist $out_dir/1_synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
