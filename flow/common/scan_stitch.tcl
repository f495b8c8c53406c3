# Stitch the scan flops into chains by location. Each entry of scan_chains
# names the clock of the flops it takes and its index on scan_in/scan_out.
# A clock's flops are cut into horizontal slices, one per chain, and each
# slice is walked in an even number of bands, east then west, so that every
# chain starts and ends on the west edge, where the scan pins are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port that reaches a pin, back through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bare_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Scan flops by clock. The second stage of each synchronizer bit is left out
# here and put right behind its first stage, so no chain ends on a first stage.
set flops_by_clock [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [bare_name $inst]
  if {[string match *sync_stage2_q* $name]} {
    dict set second_stages $name $inst
    continue
  }
  dict lappend flops_by_clock [clock_source [$inst findITerm CLK]] $inst
}

proc follow_stages {order second_stages} {
  set chain {}
  foreach inst $order {
    lappend chain $inst
    set name [bare_name $inst]
    if {[string match *sync_stage1_q* $name]} {
      set partner [string map {sync_stage1_q sync_stage2_q} $name]
      if {![dict exists $second_stages $partner]} {
        error "synchronizer $name has no second stage on scan"
      }
      lappend chain [dict get $second_stages $partner]
    }
  }
  return $chain
}

proc serpentine {insts band_count} {
  set ys {}
  foreach inst $insts {
    lappend ys [lindex [inst_centre $inst] 1]
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [expr {[tcl::mathfunc::max {*}$ys] + 1}]
  set bands [lrepeat $band_count {}]
  foreach inst $insts y $ys {
    set band [expr {int(double($y - $low) / ($high - $low) * $band_count)}]
    lset bands $band [concat [lindex $bands $band] [list [list [lindex [inst_centre $inst] 0] $inst]]]
  }
  set order {}
  for {set band [expr {$band_count - 1}]} {$band >= 0} {incr band -1} {
    if {($band_count - 1 - $band) % 2 == 0} {
      set sorted [lsort -integer -index 0 -increasing [lindex $bands $band]]
    } else {
      set sorted [lsort -integer -index 0 -decreasing [lindex $bands $band]]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  return $bterm
}

# Chains per clock
set chains_by_clock [dict create]
foreach entry $scan_chains {
  lassign $entry clock index
  dict lappend chains_by_clock $clock $index
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "[llength $flops] scan flops on clock '$clock', which has no chain"
  }
}

set band_height [expr {$scan_band_height * $dbu}]
dict for {clock indexes} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "chains for clock $clock but no scan flops on it"
  }
  set by_height {}
  foreach inst [dict get $flops_by_clock $clock] {
    lappend by_height [list [lindex [inst_centre $inst] 1] $inst]
  }
  set by_height [lsort -integer -index 0 -decreasing $by_height]
  set count [llength $by_height]
  set chain_count [llength $indexes]
  set position 0
  foreach index $indexes {
    set first [expr {$count * $position / $chain_count}]
    set last [expr {$count * ($position + 1) / $chain_count - 1}]
    incr position
    set slice {}
    foreach entry [lrange $by_height $first $last] {
      lappend slice [lindex $entry 1]
    }
    set span [expr {[lindex $by_height $first 0] - [lindex $by_height $last 0]}]
    set band_count [expr {2 * max(1, round(double($span) / $band_height / 2))}]
    set chain [follow_stages [serpentine $slice $band_count] $second_stages]

    # The scan output takes the last flop's output net as it is, so a last
    # flop whose output also drives a wide functional fan-out (such as the
    # router's local reset stage) gives a slow scan output that the level
    # above cannot meet. The last flop is therefore the one of the chain's
    # last eight with the fewest loads, synchronizer stages left in place.
    set best_position -1
    set best_loads {}
    for {set step [expr {max(0, [llength $chain] - 8)}]} {$step < [llength $chain]} {incr step} {
      set inst [lindex $chain $step]
      if {[string match *sync_stage* [bare_name $inst]]} {
        continue
      }
      set net [[$inst findITerm QN] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$best_loads eq "" || $loads < $best_loads} {
        set best_position $step
        set best_loads $loads
      }
    }
    if {$best_position >= 0 && $best_position != [llength $chain] - 1} {
      set last_flop [lindex $chain $best_position]
      set chain [concat [lreplace $chain $best_position $best_position] [list $last_flop]]
    }

    # Scan in, flop to flop, scan out
    set previous [[scan_port $block "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      set serial_input [$inst findITerm SI]
      $serial_input disconnect
      $serial_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[string map {. _ [ _ ] _} [bare_name $inst]]"]
        $output connect $previous
      }
    }

    # The RTL ties the scan output low: its tie cell and net go.
    set scan_out [scan_port $block "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      $scan_out disconnect
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    $scan_out connect $previous
    puts "Scan chain $index on clock $clock: [llength $chain] flops, last [bare_name [lindex $chain end]]"
  }
}
