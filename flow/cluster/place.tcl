# Cluster placement: electrical and setup repair, legal placement

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/cluster/settings.tcl
open_stage 3_1_global
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $::env(BUILD_DIR)/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_threshold_mix

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def
