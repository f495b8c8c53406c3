# Design checks for continuous integration: constraints that match nothing,
# untimed endpoints and supply pins off the grid

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
open_stage $::env(CHECK_STAGE)
set failures 0

# Constraints
set unmatched [read_constraints $::env(SDC_FILE)]
if {$unmatched > 0} {
  puts "FAIL: $unmatched constraint queries match nothing"
  incr failures
}

# Endpoints, clocks and delays
set setup_report $::env(BUILD_DIR)/check_setup.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  puts "FAIL: check_setup reports unconstrained or unclocked objects"
  incr failures
}

# Supplies: every supply pin on its net, and each net one connected grid
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  puts "FAIL: $floating supply pins are unconnected"
  incr failures
}

# Before legal placement the cells do not yet sit on the rails, so only the grid is checked.
set grid_options {}
if {![string match *_place $::env(CHECK_STAGE)]} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    puts $message
    puts "FAIL: supply net $net is not one connected grid"
    incr failures
  }
}

if {$failures > 0} {
  puts "Design checks: $failures failed"
  exit 1
}
puts "Design checks: passed"
