# Clock arrival at every port register of a routed block, at one corner

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
read_db $::env(ARRIVAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# Registers behind the input ports and ahead of the output ports, found
# through combinational cells. Scan and clock ports reach every flop and
# are left out.
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match *DF* [$master getName]]}]
}

set registers [dict create]
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* $name] || $name eq "clk" || [$bterm getNet] eq "NULL"} {
    continue
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set registers [$inst getName] $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set registers [$inst getName] $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
}

set file [open $::env(ARRIVAL_TABLE) w]
foreach name [lsort [dict keys $registers]] {
  set pin [get_pins "[string map {\\ {} [ \\[ ] \\]} $name]/CLK"]
  puts $file [format "%s\t%.3f\t%.3f" [string map {\\ {}} $name] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $file
puts "Clock arrival at [dict size $registers] port registers"
