# Router power grid: M1/M2 rails, M5 straps that are also the supply pins, SRAM rails joined on M4

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set track_pitch [expr {double([[[ord::get_db_tech] findLayer $supply_pin_layer] getPitch]) / $dbu}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

proc on_track {x} {
  global core_left track_pitch
  return [expr {$core_left + round(($x - $core_left) / $track_pitch) * $track_pitch}]
}

# Standard cell rails
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Regular strap pairs, centred on the core
set strap_count [expr {int(floor(($core_width - $pair_width) / $strap_pitch)) + 1}]
set spread [expr {($strap_count - 1) * $strap_pitch + $pair_width}]
set first_pair [on_track [expr {$core_left + ($core_width - $spread) / 2}]]
set regular_pairs {}
for {set i 0} {$i < $strap_count} {incr i} {
  lappend regular_pairs [expr {$first_pair + $i * $strap_pitch}]
}

# Rail ends and SRAM middles
# Rails end at the core's sides and at every SRAM keep-out, and are fed
# from one side there. The IR analysis draws an SRAM's current from the
# middle of each of its M4 rails.
set rail_ends [list [list $core_left right] [list $core_right left]]
set sram_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  lappend rail_ends [list [expr {$x0 - $sram_halo}] left] [list [expr {$x1 + $sram_halo}] right]
  lappend sram_middles [expr {($x0 + $x1) / 2}]
}

# Extra pairs
# A rail end gets a pair just past it unless one already stands within
# reach, and that pair takes the place of any regular pair within half a
# pitch, so that the logic column keeps its M5 tracks. Each SRAM also gets
# a pair across its middle, over the macro, where it costs no signal track.
proc reaches {left end side} {
  global pair_width rail_end_reach
  set right [expr {$left + $pair_width}]
  if {$side eq "right"} {
    return [expr {$left >= $end && $right <= $end + $rail_end_reach}]
  }
  return [expr {$right <= $end && $left >= $end - $rail_end_reach}]
}

set end_pairs {}
foreach rail_end $rail_ends {
  lassign $rail_end end side
  if {$end < $core_left || $end > $core_right} {
    continue
  }
  set reached 0
  foreach left [concat $regular_pairs $end_pairs] {
    if {[reaches $left $end $side]} {
      set reached 1
    }
  }
  if {$reached} {
    continue
  }
  if {$side eq "right"} {
    lappend end_pairs [on_track [expr {$end + $rail_end_gap}]]
  } else {
    lappend end_pairs [on_track [expr {$end - $rail_end_gap - $pair_width}]]
  }
}

set middle_pairs {}
foreach middle $sram_middles {
  lappend middle_pairs [on_track [expr {$middle - $pair_width / 2}]]
}

proc clear_of {left others distance} {
  foreach other $others {
    if {abs($left - $other) < $distance} {
      return 0
    }
  }
  return 1
}

set pairs [concat $end_pairs $middle_pairs]
set regular_kept 0
foreach left $regular_pairs {
  if {[clear_of $left $end_pairs [expr {$strap_pitch / 2}]]
      && [clear_of $left $middle_pairs [expr {$pair_width + $strap_spacing}]]} {
    lappend pairs $left
    incr regular_kept
  }
}
puts [format "Supply strap pairs: %d regular at %.3f um, %d at rail ends, %d over SRAM middles" \
  $regular_kept $strap_pitch [llength $end_pairs] [llength $middle_pairs]]

foreach left [lsort -real $pairs] {
  add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$left - $core_left}] -number_of_straps 1 -snap_to_grid
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_pin_layer]

# SRAM grid: the core's M5 straps cross each SRAM and land on its M4 rails
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -orient {R0 MY} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers [list M4 $supply_pin_layer]

pdngen
