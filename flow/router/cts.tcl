# Router clock tree, with the queue SRAMs on the register tree, and repair at both corners

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/router/settings.tcl
source $flow_dir/router/finish_settings.tcl
open_stage 3_place
set_dont_use $clock_gate_dont_use
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates off the tree
# Each SRAM clock pin is driven by a clock gate of its own, fixed beside the
# pin by the floorplan. The tree builder would give the gates a tree of
# their own, which clocks the SRAMs well ahead of the flops around them and
# costs hold buffers on every SRAM input. The gates' clock pins are taken
# off here and joined to the register tree once it is built.
proc driving_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set gates {}
  foreach pin $sram_clock_pins {
    set gate [driving_inst [$inst findITerm $pin]]
    if {$gate eq "NULL" || ![string match $sram_clock_gate_master [[$gate getMaster] getName]]} {
      error "clock pin $pin of SRAM [$inst getName] is not driven by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend gates $gate
  }
  lappend sram_gates [list $inst $gates]
}
puts "SRAM clock gates taken off the tree: [expr {2 * [llength $sram_gates]}]"

# Register tree
estimate_parasitics -placement
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_max_diameter $clock_sink_max_diameter {*}$clock_tree_options

# SRAM clock gates on the register tree
# An SRAM's two gates take the place of a register leaf buffer: they hang on
# the net that feeds the nearest ungated register leaf, so that each gate
# drives its SRAM pin at about the time a leaf buffer drives its registers.
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reached_through_buffers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [drives_registers $net] && [reached_through_buffers $net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "no ungated leaf of the clock tree found for the SRAM clock gates"
}

foreach entry $sram_gates {
  lassign $entry inst gates
  lassign [[lindex $gates 0] getLocation] gate_x gate_y
  set nearest {}
  set nearest_distance {}
  foreach leaf $leaves {
    lassign $leaf leaf_inst x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $leaf_inst
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  foreach gate $gates {
    [$gate findITerm CLK] connect $parent
  }
  puts [format "%s: clock gates %s on %s, beside leaf %s (%.1f um away)" [$inst getName] \
    [join [lmap gate $gates {$gate getName}] ", "] [$parent getName] [$nearest getName] \
    [expr {double($nearest_distance) / $dbu}]]
}
global_connect
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold
# The SRAM clock pins get 20 ps more hold uncertainty than the constraints
# during repair alone, because flat timing at the cluster reads a few ps
# less hold inside a router than the router does alone, and the SRAM's
# single timing view leaves no margin of its own at the fast corner.
repair_timing -setup -setup_margin $setup_margin
set sram_clock_pin_objects [macro_pins $sram_master $sram_clock_pins]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pin_objects
set valid_clock_pins [port_flop_clocks $valid_inputs 4]
set_clock_uncertainty -hold $valid_hold_uncertainty $valid_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pin_objects
unset_clock_uncertainty -hold $valid_clock_pins
detailed_placement
check_placement -verbose

# Clock tree and timing after repair, with the constraints as signed off
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $::env(BUILD_DIR)/cts_timing.txt
report_threshold_mix

write_db $::env(BUILD_DIR)/4_cts.odb
write_def $::env(BUILD_DIR)/4_cts.def
