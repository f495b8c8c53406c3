# Kit views and the level's constraints, shared by every layout stage

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# Liberty: a single corner (CORNER_LIBS) for the hand-off views, the slow and
# fast corners together from the clock tree on, else the slow corner alone
if {[info exists ::env(CORNER_LIBS)]} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
} elseif {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Open a stage database, or link the netlist for the first stage
proc open_stage {name} {
  if {$name eq "netlist"} {
    read_verilog $::env(BUILD_DIR)/1_synth.v
    link_design $::env(DESIGN)
  } else {
    read_db $::env(BUILD_DIR)/$name.odb
  }
  set_dont_use $::env(DONT_USE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Every query in the SDC must find something, so a stale name fails the run
proc read_constraints {sdc} {
  set ::unmatched_queries {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query flow_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [flow_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $sdc
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename flow_$query $query
  }
  foreach line $::unmatched_queries {
    puts "Constraint matches nothing: $line"
  }
  return [llength $::unmatched_queries]
}

# Share of standard cells by threshold flavour (cell name suffix)
proc report_threshold_mix {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      continue
    }
    dict incr counts $flavour
    incr total
  }
  dict for {flavour count} $counts {
    puts [format "Threshold %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
}

# Setup and hold summary, worst paths and limits, for a stage report
proc report_stage_timing {report} {
  set corners [sta::corners]
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_clock_skew >> $report
  report_clock_latency >> $report
  foreach corner $corners {
    set name [$corner name]
    report_checks -path_delay max -corner $name -group_path_count 20 -sort_by_slack -format end >> $report
    report_checks -path_delay min -corner $name -group_path_count 20 -sort_by_slack -format end >> $report
  }
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}

# Timer pins of every macro instance's named pins, such as an SRAM's clocks
proc macro_pins {master pins} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {} [ \\[ ] \\]} [$inst getName]]
    foreach pin $pins {
      lappend found [get_pins $name/$pin]
    }
  }
  return $found
}

# Flops whose data input a net reaches through at most depth cells
proc flops_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Timer clock pins of the flops behind the named ports
proc port_flop_clocks {ports depth} {
  set block [ord::get_db_block]
  set clocks {}
  foreach port $ports {
    foreach inst [flops_behind [[$block findBTerm $port] getNet] $depth] {
      lappend clocks [get_pins [string map {\\ {} [ \\[ ] \\]} [$inst getName]]/CLK]
    }
  }
  return [lsort -unique $clocks]
}
