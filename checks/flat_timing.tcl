# Flat timing of zrtr_cluster with every router copy, one mode, corner and check a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set report $::env(FLAT_REPORT)
set routers $::env(FLAT_ROUTERS)
set path_count 10
array set side_of {setup max hold min}
array set scan_en_of {func 0 shift 1}
if {![info exists side_of($check)] || ![info exists scan_en_of($mode)]} {
  error "flat-timing FAIL: unknown check $check or mode $mode"
}
set side $side_of($check)

# Inputs
set netlists [list $::env(FLAT_ROUTER_NETLIST) $::env(FLAT_CLUSTER_NETLIST)]
set parasitics [list $::env(FLAT_CLUSTER_SPEF) $::env(FLAT_ROUTER_SPEF)]
set views [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(FLAT_LIBS)]
set constraints [list $::env(FLAT_SDC) $::env(FLAT_ROUTER_SDC) $::env(FLAT_ROUTER_CELLS)]
foreach file [concat $netlists $parasitics $views $constraints] {
  if {![file readable $file]} {
    error "flat-timing FAIL: $file is missing"
  }
}

# The router's assumed clock edge, from its own constraints
set channel [open $::env(FLAT_ROUTER_SDC)]
set router_sdc [read $channel]
close $channel
if {![regexp -line {^\s*set_driving_cell\s.*-input_transition_rise\s+([0-9.]+)\s.*\[get_ports clk\]} $router_sdc -> clock_transition]} {
  error "flat-timing FAIL: no input transition of the clk driver in $::env(FLAT_ROUTER_SDC)"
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

# Every router copy of the top netlist must be given, so that each one gets
# its SPEF. The copies are read from the netlist's text.
set channel [open $::env(FLAT_CLUSTER_NETLIST)]
set matches [regexp -all -inline -line {^\s*zrtr_router\s+(\S+)\s*\(} [read $channel]]
close $channel
set placed [lsort [lmap {line name} $matches {set name}]]
if {$placed ne [lsort $routers]} {
  error "flat-timing FAIL: router copies in the netlist ($placed) differ from those given ($routers)"
}

# Parasitics, the top's and one copy of the router's for each instance
read_spef $::env(FLAT_CLUSTER_SPEF)
foreach instance $routers {
  read_spef -path $instance $::env(FLAT_ROUTER_SPEF)
}

# Constraints on the built tree: the top's, then the router's cell derates,
# which name library cells and so reach every copy
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
source $::env(FLAT_ROUTER_CELLS)
set_propagated_clock [all_clocks]

set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $queue_sram] == 0 || [llength $srams] != 5 * [llength $routers]} {
  error "flat-timing FAIL: router cell derates reach [llength $queue_sram] SRAM views and [llength $srams] SRAMs"
}

# Scan enable must reach every router at the mode's value, as the router's
# own case analysis assumes. A leaf load inside each copy is read.
report_checks -path_delay $side -group_path_count 1 > /dev/null
foreach instance $routers {
  set value ""
  foreach load [get_pins -quiet -of_objects [get_nets $instance/scan_en] -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      set value [sta::pin_sim_logic_value $load]
      break
    }
  }
  if {$value eq ""} {
    error "flat-timing FAIL: no load of scan_en inside $instance"
  }
  if {$value ne $scan_en_of($mode)} {
    error "flat-timing FAIL: scan_en is $value inside $instance, not $scan_en_of($mode)"
  }
}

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

# Clock at each router pin
set clock_rows {}
set sharp_clock 1
foreach instance $routers {
  set pin [get_pins $instance/clk]
  set slew [expr {max([get_property $pin slew_${side}_rise], [get_property $pin slew_${side}_fall])}]
  lappend clock_rows [list $instance [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $slew]
  if {$slew > $clock_transition} {
    set sharp_clock 0
  }
}
set late [lmap row $clock_rows {lindex $row 1}]
set clock_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]

# Slack
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set paths [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
if {![llength $paths]} {
  error "flat-timing FAIL: no timed paths"
}
set paths [lrange $paths 0 [expr {$path_count - 1}]]

# Worst path through each bus group of the cluster
proc router_pins {instances patterns} {
  set found {}
  foreach instance $instances {
    foreach pattern $patterns {
      lappend found {*}[get_pins -quiet $instance/$pattern]
    }
  }
  return $found
}
set top_row {u_router_r0c0 u_router_r0c1 u_router_r0c2 u_router_r0c3}
set bottom_row {u_router_r1c0 u_router_r1c1 u_router_r1c2 u_router_r1c3}
set groups [list \
  "core ports, top row" [get_ports -quiet {core0_* core1_* core2_* core3_*}] \
  "core ports, bottom row" [get_ports -quiet {core4_* core5_* core6_* core7_*}] \
  "mesh_n into row 0" [get_ports -quiet mesh_n*] \
  "mesh_s out of row 1" [get_ports -quiet mesh_s*] \
  "mesh_e" [get_ports -quiet mesh_e*] \
  "mesh_w" [get_ports -quiet mesh_w*]]
foreach row {0 1} {
  foreach column {0 1 2} {
    lappend groups "link r${row}c$column to r${row}c[expr {$column + 1}]" [router_pins u_router_r${row}c$column e_*]
  }
}
foreach column {0 1 2 3} {
  lappend groups "link r0c$column to r1c$column" [router_pins u_router_r0c$column s_*]
}
lappend groups \
  "configuration distribution" [router_pins $routers cfg_*] \
  "reset distribution" [router_pins $routers rst_n] \
  "scan chains" [concat [get_ports -quiet {scan_in* scan_out*}] [router_pins $routers {scan_in* scan_out*}]]
if {[info exists ::env(FLAT_GROUPS)]} {
  set channel [open $::env(FLAT_GROUPS) w]
  puts $channel "# flat-timing $mode $corner $check"
  foreach {group pins} $groups {
    if {![llength $pins]} {
      error "flat-timing FAIL: bus group $group has no pins"
    }
    set through [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $through]} {
      puts $channel [join [list $group none - -] \t]
      continue
    }
    set path [lindex $through 0]
    puts $channel [join [list $group [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  }
  close $channel
}

# Report
set verdict [expr {$worst >= 0 && [llength $unannotated] == 0 && $partial == 0 && $sharp_clock ? "PASS" : "FAIL"}]
set summary [format "flat-timing %s %s %s: WNS %.2f ps, TNS %.2f ps, %d unannotated nets, %d partly annotated, clk spread %.2f ps, %s" \
  $mode $corner $check $worst $total [llength $unannotated] $partial $clock_spread $verdict]
set channel [open $report w]
puts $channel "Flat $check timing of zrtr_cluster, $mode mode, $corner corner"
puts $channel ""
puts $channel [format "%-10s %s" Netlists $netlists]
puts $channel [format "%-10s %s" SPEF $parasitics]
puts $channel [format "%-10s %s" SDC $constraints]
puts $channel [format "%-10s %s" Routers $routers]
puts $channel ""
puts $channel [format "%-16s %12s %12s %10s" "Router clk pin" "Late (ps)" "Early (ps)" "Slew (ps)"]
foreach row $clock_rows {
  puts $channel [format "%-16s %12.2f %12.2f %10.2f" {*}$row]
}
puts $channel "Spread of late arrival between routers: [format %.2f $clock_spread] ps"
puts $channel "Slowest edge allowed by the router's constraints: $clock_transition ps"
foreach row $clock_rows {
  if {[lindex $row 3] > $clock_transition} {
    set line "[lindex $row 0]: clk slew [format %.2f [lindex $row 3]] ps over $clock_transition ps"
    puts $channel "  $line"
    puts "flat-timing: $line"
  }
}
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
