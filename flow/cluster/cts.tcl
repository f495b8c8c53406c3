# Cluster clock trees, balanced against the routers' own insertion delay, and repair at both corners

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/cluster/settings.tcl
source $flow_dir/cluster/finish_settings.tcl
open_stage 3_place
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# The routers' clock pins are sinks whose latency comes from their timing
# model, so the tree reaches them early by that much.
estimate_parasitics -placement
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Router clock pins evened out
# The tree builder balances a router's clk pin by the latest register in the
# router's timing model (max_clock_tree_path), so the mean register clock of
# a router lands ahead of the top's registers (40 ps at SS in flat timing),
# and the eight pins also spread by up to 14 ps through different depths and
# wire lengths. Each pin therefore gets a delay cell and a strong driver of
# its own beside it. The delay cell is then sized so that the pin arrives
# router_clock_lead after the pins' mean as nearly as the sizes allow, while
# the driver keeps the edge sharp, since a slow edge also delays the
# router's own tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set router_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $router_master} {
    lappend router_clock_iterms [$inst findITerm $router_clock_pin]
  }
}

proc clock_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_arrival {iterm} {
  return [get_property [clock_pin $iterm] arrival_max_rise]
}

proc clock_slew {iterm} {
  set pin [clock_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc iterm_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap iterm $router_clock_iterms {clock_arrival $iterm}]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $router_clock_lead}]
puts [format "Router clk pins: %.1f to %.1f ps, aiming at %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

set router_clock_drivers {}
foreach iterm $router_clock_iterms {
  set box [$iterm getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  foreach cell [list [lindex $router_clock_sizes 0] $router_clock_driver] step {2 1} {
    set x [expr {double([$box xMin]) / $dbu - $step * $router_clock_offset}]
    insert_buffer -buffer_cell $cell -load_pins [clock_pin $iterm] \
      -location [list $x $y] -buffer_name clkbuf_router -net_name clknet_router
  }
  set driver [iterm_driver $iterm]
  set delay [iterm_driver [$driver findITerm A]]
  $driver setPlacementStatus PLACED
  $delay setPlacementStatus PLACED
  lappend router_clock_drivers $delay
}
detailed_placement
estimate_parasitics -placement

foreach iterm $router_clock_iterms driver $router_clock_drivers {
  set gap [expr {$target - [clock_arrival $iterm]}]
  set best [[$driver getMaster] getName]
  set best_gap [expr {abs($gap)}]
  if {[clock_slew $iterm] > $router_clock_max_slew} {
    set best_gap inf
  }
  foreach size $router_clock_sizes {
    $driver swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set trial_gap [expr {abs($target - [clock_arrival $iterm])}]
    if {$trial_gap < $best_gap && [clock_slew $iterm] <= $router_clock_max_slew} {
      set best $size
      set best_gap $trial_gap
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  set_dont_touch [get_cells [list [$driver getName] [[iterm_driver $iterm] getName]]]
  puts [format "%s/%s: %s %s, %+.1f ps from the aim, was %+.1f, edge %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$driver getName] $best \
    [expr {[clock_arrival $iterm] - $target}] [expr {-$gap}] [clock_slew $iterm]]
}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top's registers that take an input port through buffers alone get 30
# ps more hold uncertainty during repair alone. Flat timing counts the port
# budgets from the mean clock arrival over every register, the routers'
# included, which lies about 20 ps before the mean of the top's own
# registers that this level's timing uses. Scan enable (held by case
# analysis) and the resets (no hold check) are left out.
proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE} && ![[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[registers_behind [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set port_register_clocks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] in {rst_n apb_presetn}} {
    continue
  }
  foreach name [registers_behind [$bterm getNet] 8] {
    lappend port_register_clocks {*}[get_pins -quiet [string map {\\ {} [ \\[ ] \\]} $name]/CLK]
  }
}
set port_register_clocks [lsort -unique $port_register_clocks]
puts "Registers behind input ports: [llength $port_register_clocks]"

repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold $port_hold_uncertainty $port_register_clocks
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $port_register_clocks
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $::env(BUILD_DIR)/cts_timing.txt
report_threshold_mix

write_db $::env(BUILD_DIR)/4_cts.odb
write_def $::env(BUILD_DIR)/4_cts.def
