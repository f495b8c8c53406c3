# Router global route, with repair on the routed estimates

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/router/settings.tcl
source $flow_dir/router/finish_settings.tcl
open_stage 4_cts
set_dont_use $clock_gate_dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes, then route the changes
set sram_clock_pin_objects [macro_pins $sram_master $sram_clock_pins]
global_route -start_incremental
repair_design

# The functional constraints hold scan_en at 0, so repair_design leaves the
# scan enable tree alone under them, while the sign-off checks its slew in
# every mode. The case is lifted for one more round of design repair, with
# 20% of the slew limit in hand, because the routed wires of that tree came
# out 8% slower than their estimate here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pin_objects
set valid_clock_pins [port_flop_clocks $valid_inputs 4]
set_clock_uncertainty -hold $valid_hold_uncertainty $valid_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pin_objects
unset_clock_uncertainty -hold $valid_clock_pins
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing there.
set antenna_violations [check_antennas -report_file $::env(BUILD_DIR)/grt_antenna.txt]
puts "Antenna violations after global route: $antenna_violations"

estimate_parasitics -global_routing
report_stage_timing $::env(BUILD_DIR)/grt_timing.txt
report_wire_length -summary -global_route >> $::env(BUILD_DIR)/grt_timing.txt

write_guides $::env(BUILD_DIR)/5_1_grt.guide
write_db $::env(BUILD_DIR)/5_1_grt.odb
write_def $::env(BUILD_DIR)/5_1_grt.def
