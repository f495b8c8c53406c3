# Router clock tree, with the queue SRAMs on the register tree, and repair at both corners

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/router/settings.tcl
source $flow_dir/router/finish_settings.tcl
open_stage 3_place
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well ahead of the flops around them and costs hold buffers on every input.
# They are taken off here and joined to the register tree once it is built.
set sram_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend sram_clock_iterms $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_iterms]"

# Register tree
estimate_parasitics -placement
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# SRAM clock leaves
# Both clock pins of an SRAM load 50 fF, several times a register leaf, so
# each SRAM gets a leaf buffer of its own. It hangs on the net that feeds the
# nearest ungated register leaf, so the SRAM is clocked with the registers.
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
  error "no ungated leaf of the clock tree found for the SRAMs"
}

set leaf_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set nearest_distance {}
  foreach leaf $leaves {
    lassign $leaf leaf_inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $leaf_inst
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set leaf_net [odb::dbNet_create $block clknet_sram_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $leaf_net
  }
  puts "[$inst getName] clocked by [$buffer getName] from [$parent getName]"
  incr index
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
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pin_objects
detailed_placement
check_placement -verbose

# Clock tree and timing after repair, with the constraints as signed off
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $::env(BUILD_DIR)/cts_timing.txt
report_threshold_mix

write_db $::env(BUILD_DIR)/4_cts.odb
write_def $::env(BUILD_DIR)/4_cts.def
