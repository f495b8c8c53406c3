# Flat timing of zrtr_cluster with every router copy, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set routers $::env(FLAT_ROUTERS)
set path_count 10
array set check_of {ss setup ff hold}
array set side_of {ss max ff min}
set check $check_of($corner)
set side $side_of($corner)

# Inputs
set netlists [list $::env(FLAT_ROUTER_NETLIST) $::env(FLAT_CLUSTER_NETLIST)]
set parasitics [list $::env(FLAT_CLUSTER_SPEF) $::env(FLAT_ROUTER_SPEF)]
set views [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(FLAT_LIBS)]
foreach file [concat $netlists $parasitics $views $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    error "flat-timing FAIL: $file is missing"
  }
}

# Kit views
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Both levels, linked with their hierarchy, since a block's SPEF is read
# under its instance path only into a hierarchical design
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier zrtr_cluster

# Parasitics, the top's and one copy of the router's for each instance
read_spef $::env(FLAT_CLUSTER_SPEF)
foreach instance $routers {
  read_spef -path $instance $::env(FLAT_ROUTER_SPEF)
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Annotation
# Outputs left open (the full adders' CON and SN, unused SRAM data bits) have
# no net and no SPEF entry, but are listed as unannotated drivers, so each
# listed driver is looked up and only those on a net with loads are counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} \
      $annotation -> listed drivers partial]} {
  error "flat-timing FAIL: no annotation count in the parasitics report"
}
set names [lmap line [split [string trim $drivers] \n] {string trim $line}]
if {[llength $names] != $listed} {
  error "flat-timing FAIL: $listed unannotated drivers counted, [llength $names] listed"
}
set unannotated {}
set open_outputs 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "flat-timing FAIL: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
    incr open_outputs
  } else {
    lappend unannotated [get_full_name $net]
  }
}

# Slack
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set paths [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
if {![llength $paths]} {
  error "flat-timing FAIL: no timed paths"
}
set paths [lrange $paths 0 [expr {$path_count - 1}]]

# Report
set verdict [expr {$worst >= 0 && [llength $unannotated] == 0 && $partial == 0 ? "PASS" : "FAIL"}]
set summary [format "flat-timing %s %s %s: WNS %.2f ps, TNS %.2f ps, %d unannotated nets, %d partly annotated, %s" \
  $mode $corner $check $worst $total [llength $unannotated] $partial $verdict]
set channel [open $report w]
puts $channel "Flat $check timing of zrtr_cluster, $mode mode, $corner corner"
puts $channel ""
puts $channel [format "%-10s %s" Netlists $netlists]
puts $channel [format "%-10s %s" SPEF $parasitics]
puts $channel [format "%-10s %s" SDC $::env(FLAT_SDC)]
puts $channel [format "%-10s %s" Routers $routers]
puts $channel ""
puts $channel [format "%-70s %-70s %10s" Startpoint Endpoint "Slack (ps)"]
foreach path $paths {
  puts $channel [format "%-70s %-70s %10.2f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts $channel ""
puts $channel "Unannotated nets: [llength $unannotated]"
foreach net [lrange $unannotated 0 19] {
  puts $channel "  $net"
}
puts $channel "Partly annotated nets: $partial"
puts $channel "Open outputs (no net, not counted): $open_outputs"
puts $channel ""
puts $channel $summary
close $channel
puts $summary

if {$verdict ne "PASS"} {
  exit 1
}
