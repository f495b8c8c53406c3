# Constraints of one mode, written out against the routed block

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
open_stage 6_final

# The port budgets count from this layout's mean clock arrival, so the file
# that is written names the reference register of each budget rather than
# the helper that chose it, and reads without that helper.
set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FILE)]
if {$unmatched > 0} {
  error "$unmatched queries in $::env(SDC_FILE) match nothing"
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_SDC)
