# Fill, supplies, final database and netlist, then timing on extracted parasitics

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
source $flow_dir/$::env(LEVEL)/finish_settings.tcl
# The last routed stage of the level: its route, or the repair after it
open_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_route"}]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every row gap filled, taps kept
filler_placement $filler_masters
global_connect
check_placement -verbose

set build $::env(BUILD_DIR)
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Parasitics by the platform's extraction rules
set extract_options {}
run_hook extract
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# Setup at the slow corner, hold at the fast one
set report $build/final_timing.txt
set channel [open $report w]
foreach {corner side} {slow max fast min} {
  puts $channel [format "%s %s worst slack %.2f ps, total negative slack %.2f ps" \
    $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
}
close $channel
report_stage_timing $build/final_timing_paths.txt
report_wire_length -summary -detailed_route >> $build/final_timing_paths.txt
report_threshold_mix
