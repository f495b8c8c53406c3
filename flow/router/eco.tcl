# Router functional ECO on the routed database of the frozen build

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/router/settings.tcl
source $flow_dir/router/finish_settings.tcl
read_db $::env(ECO_START_DIR)/6_final.odb
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set build $::env(BUILD_DIR)
set log [open $build/eco_changes.txt w]
source $::env(ECO_CONE)

proc bare_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# A net's pins with the master and place of each cell, so that a resized or
# moved cell counts as a change of pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[bare_name $inst]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start state
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [bare_name $inst] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [bare_name $net] [net_pins $net]
  }
}
puts $log "Start: [dict size $start_cells] cells without fillers, [dict size $start_pins] signal nets"

global_route -start_incremental

# Clock leaf of the drop flags
# The new flops share the leaf buffer of the drop flags, an ungated branch
# of the tree, so they are clocked with the registers that they follow.
set leaf_net {}
foreach name {{u_config.tag_drop_q$_SDFF_PP0_} {u_config.full_drop_q$_SDFF_PP0_}} {
  set flag [$block findInst $name]
  if {$flag eq "NULL"} {
    error "no drop flag $name in the start database"
  }
  set net [[$flag findITerm CLK] getNet]
  if {$leaf_net ne "" && $net ne $leaf_net} {
    error "the drop flags sit on two clock nets, [bare_name $leaf_net] and [bare_name $net]"
  }
  set leaf_net $net
}
set net $leaf_net
while {[llength [$net getBTerms]] == 0} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "clock net [bare_name $leaf_net] is not reached from the clock port through buffers alone"
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set leaf_driver [[driver_iterm $leaf_net] getInst]
puts $log "Clock leaf of the drop flags: [bare_name $leaf_net], driven by [bare_name $leaf_driver] ([[$leaf_driver getMaster] getName])"

proc sink_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Leaves for the new flops: the drop flags' leaf and its sibling leaves,
# driven by buffers from the same branch net, whose sinks lie within
# $leaf_reach of the drop flags' leaf. Each takes at most $flops_per_leaf
# new flops, so that no leaf's arrival moves by more than a fraction of the
# plan's tolerance. All of them hang on the ungated branch that clocks the
# drop flags.
set leaf_reach [expr {20 * $dbu}]
set flops_per_leaf 2
set branch_net [[$leaf_driver findITerm A] getNet]
set flag_place [sink_centre $leaf_net]
set leaves {}
foreach iterm [$branch_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set place [sink_centre $net]
  set reach [distance $place $flag_place]
  if {$reach <= $leaf_reach} {
    lappend leaves [list $reach $net $place]
  }
}
set leaves [lsort -integer -index 0 $leaves]
foreach entry $leaves {
  lassign $entry reach net place
  puts $log [format "Clock leaf for new flops: %s, driven by %s, sinks centred %.1f um from the drop flags' leaf" \
    [bare_name $net] [bare_name [[driver_iterm $net] getInst]] [expr {double($reach) / $dbu}]]
}
set flop_place $flag_place

# Nets of the cones, by synthesized name
set eco_nets [dict create]
proc eco_net {name} {
  global eco_nets block
  if {![dict exists $eco_nets $name]} {
    set db_name "eco_[string trim $name _]"
    if {[$block findNet $db_name] ne "NULL"} {
      error "net $db_name is in the start database already"
    }
    dict set eco_nets $name [odb::dbNet_create $block $db_name]
  }
  return [dict get $eco_nets $name]
}

set added {}
set taps {}
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [bare_name $net] 1
}

# New registers as scan flops, old names kept as synthesis wrote them
set register_of [dict create]
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master kind pins
  set escaped [string map {[ \\[ ] \\]} $name]
  if {$kind eq "changed"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set base [lindex [split $name \$] 0]
      foreach candidate [$block getInsts] {
        if {[lindex [split [bare_name $candidate] \$] 0] eq $base && [string match SDF* [[$candidate getMaster] getName]]} {
          set inst $candidate
        }
      }
    }
    if {$inst eq "NULL"} {
      error "changed register $name is not in the start database"
    }
  } else {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size threshold]} {
      error "no scan twin for $master of $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$threshold] $escaped]
    set leaf_index [expr {[llength $new_flops] / $flops_per_leaf}]
    if {$leaf_index >= [llength $leaves]} {
      error "[llength $leaves] clock leaves within reach give no room for new flop $name"
    }
    lassign [lindex $leaves $leaf_index] reach flop_leaf flop_leaf_place
    [$inst findITerm CLK] connect $flop_leaf
    [$inst findITerm QN] connect [eco_net [dict get $pins QN]]
    $inst setOrient R0
    $inst setLocation {*}$flop_leaf_place
    $inst setPlacementStatus PLACED
    lappend added $inst
    lappend new_flops $inst
    touch $flop_leaf
    puts $log "New flop $name on [bare_name $flop_leaf]"
  }
  dict set register_of $name $inst
}

# Leaves: start nets of the same function, and the outputs of the new flops.
# Where a buffer tree or logic offers several, the new loads go on a net
# with setup slack of at least 100 ps in the start layout, the one driven
# nearest the new flops, so that they slow no critical path: a leaf on a
# critical AND of the allocator had cost its match stage 30 ps. A net that
# carries the complement feeds the new logic through an inverter of its own
# beside the driver.
set leaf_slack_floor 100.0
read_spef $::env(ECO_START_DIR)/6_final.spef
set start_slacks [dict create]
foreach entry $eco_leaves {
  foreach name [lindex $entry 4] {
    if {[dict exists $start_slacks $name]} {
      continue
    }
    set driver [driver_iterm [$block findNet $name]]
    set slack -1e9
    if {$driver ne "NULL"} {
      set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [bare_name [$driver getInst]]]/[[$driver getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set value [get_property $pin slack_max]
        set slack [expr {[string is double -strict $value] ? $value : 1e9}]
      }
    }
    dict set start_slacks $name $slack
  }
}

set leaf_nets [dict create]
set isolated [dict create]
set isolation_master BUFx2_ASAP7_75t_L
foreach entry $eco_leaves {
  lassign $entry synthesized kind source pin candidates
  if {$kind eq "register" && [dict exists $register_of $source]} {
    dict set leaf_nets $synthesized [[[dict get $register_of $source] findITerm $pin] getNet]
    continue
  }
  if {$kind ni {net inverted}} {
    error "leaf $synthesized of kind $kind has no start net"
  }
  set best {}
  set best_key {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "start net $name of leaf $synthesized is not in the database"
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set distance [distance [centre [$driver getInst]] $flop_place]
    set slack [dict get $start_slacks $name]
    set key [list [expr {min($slack, $leaf_slack_floor)}] [expr {-$distance}]]
    if {$best eq "" || [lindex $key 0] > [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "no driven start net for leaf $synthesized"
  }
  if {$kind eq "inverted"} {
    set tap [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "eco_inv[string trim $synthesized _]"]
    [$tap findITerm A] connect $best
    [$tap findITerm Y] connect [eco_net $synthesized]
    $tap setOrient R0
    $tap setLocation {*}[centre [[driver_iterm $best] getInst]]
    $tap setPlacementStatus PLACED
    lappend taps $tap
    touch $best
    continue
  }
  # A start net under the slack floor keeps a single new load: a buffer
  # beside its driver, which carries the new loads and their wire. Without
  # it, an OR3 of the request decode that took five new loads drove 17 fF
  # of ECO wire, and the read data's old paths lost 90 ps.
  set slack [dict get $start_slacks [bare_name $best]]
  if {$slack < $leaf_slack_floor} {
    set name [bare_name $best]
    if {![dict exists $isolated $name]} {
      set index [dict size $isolated]
      set buffer [odb::dbInst_create $block [$db findMaster $isolation_master] "eco_isolate$index"]
      set net [odb::dbNet_create $block "eco_isolated$index"]
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $net
      $buffer setOrient R0
      $buffer setLocation {*}[centre [[driver_iterm $best] getInst]]
      $buffer setPlacementStatus PLACED
      lappend taps $buffer
      touch $best
      touch $net
      dict set isolated $name $net
      puts $log [format "Isolated: %s (start slack %.1f ps) by eco_isolate%d" $name $slack $index]
    }
    set best [dict get $isolated $name]
  }
  dict set leaf_nets $synthesized $best
}

proc cone_net {synthesized} {
  global leaf_nets
  if {[dict exists $leaf_nets $synthesized]} {
    return [dict get $leaf_nets $synthesized]
  }
  return [eco_net $synthesized]
}

# Cone gates
foreach entry $eco_gates {
  lassign $entry name master pins
  set db_name "eco_[string trim $name _]"
  if {[$block findInst $db_name] ne "NULL"} {
    error "cell $db_name is in the start database already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $db_name]
  foreach {pin synthesized} $pins {
    set net [cone_net $synthesized]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend added $inst
}

set added [concat $added $taps]

# Register inputs
set old_inputs {}
foreach entry $eco_registers {
  lassign $entry name master kind pins
  set inst [dict get $register_of $name]
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    lappend old_inputs [bare_name $data]
    touch $data
    [$inst findITerm D] disconnect
  }
  set net [cone_net [dict get $pins D]]
  [$inst findITerm D] connect $net
  touch $net
}

# Gates left without load, removed back to the registers
set removed {}
set pending $old_inputs
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *DF* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[load_count $other] > 0} {
          set dead 0
        }
      } else {
        lappend inputs $other
      }
    }
    if {!$dead} {
      continue
    }
    lappend removed [list [bare_name $inst] [$master getName]]
    odb::dbInst_destroy $inst
    foreach other $inputs {
      touch $other
      lappend pending [bare_name $other]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts $log "Cone: [llength $eco_gates] gates, [llength $new_flops] new flops, [llength $removed] cells removed"
foreach entry $removed {
  puts $log "  removed [join $entry { }]"
}

# Places of the new cells
# The flops start at the centre of their clock leaf's sinks, the inverters
# of complement leaves at their start driver, and each gate at the mean of the cells it connects
# to, relaxed a few rounds, so that the legalizer only has to find free
# sites near there.
set gate_insts [lrange $added [llength $new_flops] end-[llength $taps]]
foreach inst $gate_insts {
  $inst setLocation {*}$flop_place
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $gate_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set others {}
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend others [$other getInst]
          }
        }
      } else {
        set driver [driver_iterm $net]
        set others [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach other $others {
        lassign [centre $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Only new cells move: every start cell is locked around legalization
proc lock_start_cells {lock} {
  global block start_cells
  set new_cells [get_cells -quiet {eco_* u_config.first_tag_q* u_config.first_input_q*}]
  if {$lock} {
    set_dont_touch [get_cells *]
    unset_dont_touch $new_cells
  } else {
    unset_dont_touch [get_cells *]
  }
  foreach inst [$block getInsts] {
    set name [bare_name $inst]
    if {![dict exists $start_cells $name]} {
      continue
    }
    if {$lock} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
    }
  }
}

proc count_moved {} {
  global block start_cells
  set moved {}
  foreach inst [$block getInsts] {
    set name [bare_name $inst]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] x y orient
      lassign [$inst getLocation] new_x new_y
      if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
        lappend moved $name
      }
    }
  }
  return $moved
}

lock_start_cells 1
detailed_placement
lock_start_cells 0
set moved [count_moved]
if {[llength $moved] > 0} {
  error "legalization moved [llength $moved] start cells: [lrange $moved 0 9]"
}

# Scan: each new flop goes into the nearer chain, in front of an existing
# flop that is neither a chain's first nor a synchronizer stage, so a chain
# keeps its ends.
# Scan inputs that a net reaches through buffers and inverter pairs, which
# the repairs after the stitch put on some flop outputs
proc scan_inputs {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "scan input of [bare_name $inst] is behind an odd number of inverters"
        }
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set chains {}
foreach entry $scan_chains {
  lassign $entry clock index
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while 1 {
    set inputs [scan_inputs $net]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "chain $index forks after [llength $chain] flops"
    }
    set flop [[lindex $inputs 0] getInst]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set reached 0
  set queue [list $net]
  while {[llength $queue] > 0 && !$reached} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current eq $scan_out} {
      set reached 1
    }
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isOutputSignal] && [string match BUF* $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {!$reached} {
    error "chain $index stops after [llength $chain] flops without reaching scan_out\[$index\]"
  }
  puts $log "Scan chain $index: [llength $chain] flops before the ECO, first [bare_name [lindex $chain 0]], last [bare_name [lindex $chain end]]"
  lappend chains $index $chain
}

set taken [dict create]
foreach flop $new_flops {
  set here [centre $flop]
  set best {}
  foreach {index chain} $chains {
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set before [lindex $chain [expr {$position - 1}]]
      set after [lindex $chain $position]
      if {[dict exists $taken [bare_name $after]] || [string match *sync_stage* [bare_name $before]]
          || [string match *sync_stage* [bare_name $after]]} {
        continue
      }
      set cost [expr {[distance [centre $before] $here] + [distance $here [centre $after]]
        - [distance [centre $before] [centre $after]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $before $after]
      }
    }
  }
  lassign $best cost index before after
  dict set taken [bare_name $after] 1
  set serial [$after findITerm SI]
  set serial_net [$serial getNet]
  $serial disconnect
  $serial connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $serial_net
  set enable_net [[$after findITerm SE] getNet]
  [$flop findITerm SE] connect $enable_net
  foreach net [list $serial_net $enable_net [[$flop findITerm QN] getNet]] {
    touch $net
  }
  puts $log [format "Scan: %s on chain %d between %s and %s (%.1f um more wire)" [bare_name $flop] $index \
    [bare_name $before] [bare_name $after] [expr {double($cost) / $dbu}]]
}
global_connect

# Repair and route
# Start cells are locked and held from sizing, so repair adds buffers and
# sizes new cells only. Repair cells take the ECO's prefix, so that they can
# be told from the start cells. Every net whose pins changed loses its wires
# and is routed again. Setup repair removes no buffers: on placement
# estimates it took out 20 of the isolation buffers, which pay only on the
# routed wires.
set eco_names [dict create]
foreach inst $added {
  dict set eco_names [bare_name $inst] cone
}
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [bare_name $inst] [[$inst getMaster] getName]
}

proc signal_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [bare_name $net] [net_pins $net]
    }
  }
  return $pins
}

proc name_repair_cells {round} {
  global block start_cells eco_names log
  foreach inst [$block getInsts] {
    set name [bare_name $inst]
    if {![dict exists $start_cells $name] && ![dict exists $eco_names $name]} {
      $inst rename "eco_$name"
      dict set eco_names "eco_$name" $round
      puts $log "  $round repair: eco_$name [[$inst getMaster] getName]"
    }
  }
}

proc route_changes {before round {detail 1}} {
  global block build min_routing_layer max_routing_layer log
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [bare_name $net]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts $log "$round: $rerouted nets with new pins routed again"
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  if {!$detail} {
    return $rerouted
  }
  # A call ends once its marker count stops falling, and a further call goes
  # on from its wires, so the route is called again while markers remain.
  # Each call gets a time limit, since the solver for the last markers can
  # spend an hour next to an SRAM corner.
  set route_options {}
  run_hook route_options
  for {set call 1} {$call <= 6} {incr call} {
    detailed_route -output_drc $build/eco_route_drc.rpt {*}$route_options \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    set marker_nets [route_marker_nets]
    puts $log "$round: detailed route call $call leaves markers on [llength $marker_nets] nets"
    flush $log
    if {[llength $marker_nets] == 0} {
      break
    }
  }
  run_hook eco_route
  return $rerouted
}

proc route_marker_nets {} {
  global build
  set file [open $build/eco_route_drc.rpt]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend names [string map {\\ {}} $name]
  }
  close $file
  return [lsort -unique $names]
}

proc check_start_cells {round} {
  global start_masters
  set moved [count_moved]
  if {[llength $moved] > 0} {
    error "$round moved [llength $moved] start cells: [lrange $moved 0 9]"
  }
  global block start_cells
  set resized 0
  foreach inst [$block getInsts] {
    set name [bare_name $inst]
    if {[dict exists $start_cells $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  if {$resized > 0} {
    error "$round resized $resized start cells"
  }
}

# First round on placement estimates, before the route
estimate_parasitics -placement
report_worst_slack -max > $build/eco_timing_placed.txt
report_worst_slack -min >> $build/eco_timing_placed.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $build/eco_timing_placed.txt

# The repair's settings that only the layout tool has
run_hook eco_repair
# The sign-off's delay calculation read one repaired net 7 ps over the
# 320 ps slew limit that the layout's own met, so repairs keep 10% in hand
set slew_margin 10
lock_start_cells 1
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_buffer_removal
detailed_placement
lock_start_cells 0
check_start_cells "placement repair"
name_repair_cells placement
set rerouted [route_changes $start_pins placement 0]

# Repair on the global routes
# Placement estimates read the new cones' paths 100 to 170 ps faster than the
# routed wires, which go round the SRAM corners, so setup is repaired once
# more on the global routes before the detailed route.
estimate_parasitics -global_routing
report_worst_slack -max >> $build/eco_timing_placed.txt
set before [signal_pins]
global_route -start_incremental
lock_start_cells 1
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_buffer_removal
detailed_placement
lock_start_cells 0
check_start_cells "global route repair"
name_repair_cells "global route"
incr rerouted [route_changes $before "global route"]

# Rounds on extracted parasitics
# Placement estimates read setup about 25 ps better than extraction on the
# start layout and hold a few ps worse, so setup and hold are repaired on
# the routed wires, with the margins of the frozen flow's routed repair.
# The extra hold uncertainty of the SRAM clock pins belongs to the repairs
# before the route: on extracted wires it asked for 182 hold buffers on
# start paths that meet hold. Each route moves some start nets again, so
# the rounds go on while an end fails setup or hold or a pin its slew limit,
# up to $routed_rounds. Repairs still aim at the margins, but a round that
# only misses a margin is not routed again, since each route moved more
# than it gained there.
set routed_rounds 3
set extract_options {}
run_hook extract
set extract_options [concat -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules $extract_options]
proc time_routed {round} {
  global build extract_options
  extract_parasitics {*}$extract_options
  write_spef $build/eco_routed.spef
  read_spef $build/eco_routed.spef
  set file [open $build/eco_timing_routed.txt a]
  puts $file "Round $round"
  close $file
  report_worst_slack -max >> $build/eco_timing_routed.txt
  report_worst_slack -min >> $build/eco_timing_routed.txt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $build/eco_timing_routed.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $build/eco_timing_routed.txt
}
file delete $build/eco_timing_routed.txt
for {set round 1} {$round <= $routed_rounds} {incr round} {
  time_routed "routed $round"
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts $log [format "Routed round %d: setup %.2f ps, hold %.2f ps" $round $setup $hold]
  set slews [sta::max_slew_violation_count]
  puts $log [format "Routed round %d: %d pins over the slew limit" $round $slews]
  if {$setup >= 0 && $hold >= 0 && $slews == 0} {
    break
  }
  set before [signal_pins]
  global_route -start_incremental
  lock_start_cells 1
  # The route also moves start nets to make way, and a few come out long
  # enough to break the slew limit. Each timing repair runs only where an end
  # misses its margin, because hold repair pads ends that already meet it and
  # put 166 buffers on start paths.
  repair_design -slew_margin $slew_margin
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_buffer_removal
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  lock_start_cells 0
  check_start_cells "routed repair $round"
  name_repair_cells "routed $round"
  incr rerouted [route_changes $before "routed $round"]
}
time_routed final
puts $log [format "After the routed rounds: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

set gone {}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend gone $name
  }
}
set repairs [expr {[dict size $eco_names] - [llength $added]}]
puts $log "Cells added: [dict size $eco_names] ([llength $added] cone gates and flops, $repairs repair),\
 removed: [llength $gone], moved: 0, nets routed again: $rerouted"

# Antennas, with a route after each repair
# ASAP7's technology LEF has no antenna rules, so the check finds nothing there.
set antenna_violations [check_antennas -report_file $build/eco_antenna.txt]
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  set antenna_violations [check_antennas -report_file $build/eco_antenna.txt]
}
puts $log "Antenna violations: $antenna_violations"
close $log

write_db $build/5_route.odb
write_def $build/5_route.def
