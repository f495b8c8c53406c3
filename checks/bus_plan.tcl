# Worst slack of each bus group of zrtr_cluster in one flat session, a mode and corner each

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set routers $::env(FLAT_ROUTERS)
array set check_of {ss setup ff hold}
array set side_of {ss max ff min}
set check $check_of($corner)
set side $side_of($corner)

# Inputs
set netlists [list $::env(FLAT_ROUTER_NETLIST) $::env(FLAT_CLUSTER_NETLIST)]
set parasitics [list $::env(FLAT_CLUSTER_SPEF) $::env(FLAT_ROUTER_SPEF)]
set views [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(FLAT_LIBS)]
foreach file [concat $netlists $parasitics $views $::env(FLAT_SDC) $::env(BUS_GROUPS)] {
  if {![file readable $file]} {
    error "bus-plan FAIL: $file is missing"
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

# Groups of this mode
set groups {}
set channel [open $::env(BUS_GROUPS)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  if {[llength $fields] == 4 && [lindex $fields 1] eq $mode} {
    lappend groups $fields
  }
}
close $channel
if {![llength $groups]} {
  error "bus-plan FAIL: no bus group in $::env(BUS_GROUPS) for mode $mode"
}

# The group that lifts the case analysis on scan_en goes last
set groups [lsort -command {apply {{a b} {
  expr {([lindex $a 2] eq "enable") - ([lindex $b 2] eq "enable")}
}}} $groups]

# Leaf loads inside the routers behind the given router pins
proc loads_behind {pins} {
  set loads {}
  foreach pin $pins {
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]]] {
      if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

set results [open $::env(BUS_SLACK) w]
puts $results [join [list group check value detail_1 detail_2] \t]
foreach group $groups {
  lassign $group name group_mode kind patterns
  set pins [get_pins $patterns]
  if {![llength $pins]} {
    error "bus-plan FAIL: group $name matches no pin"
  }

  # Clock arrival and slew at the first loads inside the routers
  if {$kind eq "clock"} {
    set loads [loads_behind $pins]
    set arrivals [lsort -real [lmap pin $loads {get_property $pin arrival_${side}_rise}]]
    set slews [lsort -real [lmap pin $loads {get_property $pin slew_max}]]
    puts $results [join [list $name arrival_$corner [lindex $arrivals 0] [lindex $arrivals end] \
      [llength $arrivals]] \t]
    puts $results [join [list $name slew_$corner [lindex $slews end] [lindex $slews 0] [llength $slews]] \t]
    puts [format "bus-plan %s %s: clock arrival %.1f to %.1f ps at %d loads" $name $corner \
      [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
    continue
  }

  # The scan enable is held by case analysis in both modes, so its own
  # timing and slew are read with the case analysis lifted.
  if {$kind eq "enable"} {
    unset_case_analysis [get_ports scan_en]
    set slews [lsort -real [lmap pin [loads_behind $pins] {get_property $pin slew_max}]]
    puts $results [join [list $name slew_$corner [lindex $slews end] [lindex $slews 0] [llength $slews]] \t]
    puts [format "bus-plan %s %s: slew up to %.1f ps at %d loads" $name $corner [lindex $slews end] [llength $slews]]
  }

  # Worst path through any pin of the group, over every path group
  set paths [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    puts $results [join [list $name $check none - -] \t]
    puts "bus-plan $name $mode $corner $check: no timed path"
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0]
  lassign $worst slack path
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $results [join [list $name $check [format %.2f $slack] $startpoint $endpoint] \t]
  puts [format "bus-plan %s %s %s %s: %.2f ps, %s to %s" $name $mode $corner $check $slack $startpoint $endpoint]
}
close $results
