# Timing repair on the routed database, before fill

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
source $flow_dir/$::env(LEVEL)/finish_settings.tcl
open_stage 5_route
if {[info exists clock_gate_dont_use]} {
  set_dont_use $clock_gate_dont_use
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# The cluster's flat timing runs the N and S links from the cluster's pins
# and can find less in hand than the router's own budgets leave for it, so
# the repair aims those ports 40 ps further in than the constraints do.
if {$::env(LEVEL) eq "router"} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 740 [get_ports -filter {direction == input} {n_* s_*}]
  set_output_delay {*}$outside -max 740 [get_ports -filter {direction == output} {n_* s_*}]
}

# The router's timing view removes reconvergence pessimism, but flat timing
# read the match paths up to 9 ps worse in some router copies than in the
# router alone. The repair at this level times the router without the
# removal, which costs those paths 6 to 9 ps because their registers part
# below the tree's first branch, and aims 10 ps further in.
if {$::env(LEVEL) eq "router"} {
  set sta_crpr_enabled 0
  set setup_margin [expr {$setup_margin + 10}]
}

# The route stage's own rounds stop where a round gains less than it costs in
# area, which can leave the router's match paths a few picoseconds short, so
# these rounds price area low and route every gain.
run_hook route_repair
check_antennas -report_file $::env(BUILD_DIR)/repair_antenna.txt

write_db $::env(BUILD_DIR)/5_2_repair.odb
write_def $::env(BUILD_DIR)/5_2_repair.def
