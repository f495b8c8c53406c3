# Router floorplan: outline, queue SRAMs, keep-outs, pins, taps and power grid

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/router/settings.tcl
open_stage netlist
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline: fixed figures from the router's settings. The outline was sized
# once, at the RTL freeze, from the synthesized area at the target
# utilization; it is the outline that the cluster and chip integration were
# given, so a change of the netlist no longer moves it. The area of this
# netlist is printed against it.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {figure step} [list $core_width $site_width $core_height $row_height] {
  set steps [expr {$figure / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "core side $figure um is not a whole number of $step um steps"
  }
}
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um; cells and SRAMs %.1f um2, %.1f%% of the core" \
  $die_width $die_height $core_width $core_height $cell_area \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Queue SRAMs
# The input a queue serves is read from its instance path: either the
# port prefix (u_input_w, w_queue) or the generate index (g_input[3]).
set port_order {n s e w core}
proc served_input {name port_order} {
  set name [string map {\\ {}} $name]
  foreach port $port_order {
    if {[regexp "(^|\[._\])${port}(\[._\]|$)" $name]} {
      return $port
    }
  }
  if {[regexp {\[([0-4])\]} $name -> index]} {
    return [lindex $port_order $index]
  }
  error "cannot tell which input SRAM $name serves"
}

if {[llength $srams] != 5} {
  error "expected 5 instances of $sram_master, found [llength $srams]"
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set column_centre [expr {$core_left + $core_width / 2}]

# SRAM pins are on the left edge, so SRAMs west of the centre column are
# mirrored (MY) to face it, and those east of it stay R0.
# The SRAMs are tall strips that stop horizontal routes on M2 and M4, so no
# two of them share a column: with N and S both west of the centre column,
# everything from the west edge had to pass the 17 um between them, and
# global routing found 807 nets for 539 tracks there. N therefore sits west
# of the column, S and core east of it, and W and E take the corners that
# face away from them. The core SRAM's pins face the back of the S SRAM
# across a channel.
set column_west_x [expr {$column_centre - $column_half_width - $sram_width}]
set column_east_x [expr {$column_centre + $column_half_width}]
set core_sram_x [expr {$column_east_x + $sram_width + 2 * $sram_halo + $sram_channel}]
set top_y [expr {$core_top - $sram_height}]
set sram_places [dict create \
  w    [list $core_left $core_bottom MY] \
  e    [list [expr {$core_right - $sram_width}] $top_y R0] \
  n    [list $column_west_x $top_y MY] \
  s    [list $column_east_x $core_bottom R0] \
  core [list $core_sram_x $core_bottom R0]]

set sram_pin_pitch [expr {double([[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]) / $dbu}]
set placed {}
foreach sram $srams {
  set name [$sram getName]
  set port [served_input $name $port_order]
  if {[lsearch -exact $placed $port] >= 0} {
    error "two SRAMs serve input $port"
  }
  lappend placed $port
  set sram_of($port) $sram
  lassign [dict get $sram_places $port] x y orientation
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation

  # place_macro puts the pins on M4 tracks, which can lift an SRAM at the top
  # edge out of the core: one track lower brings it back.
  if {[[$sram getBBox] yMax] > round($core_top * $dbu)} {
    set y [expr {$y - $sram_pin_pitch}]
    $sram setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  puts [format "SRAM %s serves input %s at (%.3f %.3f) %s" $name $port \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
}

# Keep-outs around the SRAMs
set halo [expr {round($sram_halo * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  odb::dbBox_create $sram $halo $halo $halo $halo
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The placer filled the channel between the S and core SRAMs with logic, and
# global routing then found 422 nets for 331 tracks at its mouth (645 for
# 486 at twice the width). A soft blockage leaves it to the core SRAM's
# wires and to repair buffers.
set channel_box [list \
  [expr {[[$sram_of(s) getBBox] xMax] + $halo}] [[$sram_of(s) getBBox] yMin] \
  [expr {[[$sram_of(core) getBBox] xMin] - $halo}] [expr {[[$sram_of(core) getBBox] yMax] + $halo}]]
set channel_blockage [odb::dbBlockage_create $block {*}$channel_box]
$channel_blockage setSoft

# Rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# SRAM clock gates next to their SRAM's clock pins
# Each queue SRAM's write and read clocks come through a clock gate of their
# own. The gates are found from the nets on the SRAM's clock pins and fixed
# in the first free sites just outside the keep-out, facing the pins, one
# row apart, so that the gated clock wire is a few microns long. A gate
# drives an SRAM clock pin of 25 fF, under which the synthesized ICGx1 has a
# 200 ps edge, so each takes the strongest gate of the library instead.
set gate_master [[ord::get_db] findMaster $sram_clock_gate_cell]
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

proc site_taken {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core_left_dbu [expr {round($core_left * $dbu)}]
set gates_placed 0
foreach port $port_order {
  set sram $sram_of($port)
  set sram_box [$sram getBBox]
  # Pins on the macro's left edge, or on its right edge when mirrored
  set pins_right [expr {[$sram getOrient] eq "MY"}]
  set row_offset 0
  foreach pin $sram_clock_pins {
    set gate [driving_inst [$sram findITerm $pin]]
    if {$gate eq "NULL" || ![string match $sram_clock_gate_master [[$gate getMaster] getName]]} {
      error "clock pin $pin of SRAM [$sram getName] is not driven by a clock gate"
    }
    $gate swapMaster $gate_master
    set gate_width [$gate_master getWidth]
    set pin_box [[$sram findITerm $pin] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_offset * $row_dbu}]
    set row [row_at $block $pin_y]
    if {$row eq "NULL"} {
      error "no row beside the clock pin $pin of SRAM [$sram getName]"
    }
    set row_y [[$row getBBox] yMin]
    if {$pins_right} {
      set x [expr {[$sram_box xMax] + $halo}]
      set x [expr {$core_left_dbu + int(ceil(double($x - $core_left_dbu) / $site_dbu)) * $site_dbu}]
      set step $site_dbu
    } else {
      set x [expr {[$sram_box xMin] - $halo - $gate_width}]
      set x [expr {$core_left_dbu + int(floor(double($x - $core_left_dbu) / $site_dbu)) * $site_dbu}]
      set step [expr {-$site_dbu}]
    }
    set tries 0
    while {[site_taken $block $x $row_y [expr {$x + $gate_width}] [expr {$row_y + $row_dbu}]]} {
      set x [expr {$x + $step}]
      if {[incr tries] > 100} {
        error "no free site for the clock gate [$gate getName] beside SRAM [$sram getName]"
      }
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x $row_y
    $gate setPlacementStatus FIRM
    puts [format "Clock gate %s (%s) of %s pin %s at (%.3f %.3f)" [$gate getName] $sram_clock_gate_cell \
      [$sram getName] $pin [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
    incr gates_placed
    incr row_offset
  }
}
if {$gates_placed != 2 * [llength $srams]} {
  error "placed $gates_placed SRAM clock gates, expected [expr {2 * [llength $srams]}]"
}

# Pins of release 1.1
# The cluster and chip integration were given the pins of release 1.1, so
# every signal pin is placed where that layout has it, from a script that
# flow/scripts/pin_placement.py wrote from the release 1.2 layout, which holds
# the same pins. Release 1.1 placed them with
# place_pins by side (N pins on the top edge, S and core on the bottom, E on
# the right, W, clock, reset, configuration and scan on the left), off the
# edges in front of SRAMs, the channel between the S and core SRAMs and the
# east strip beside the core SRAM.
source $flow_dir/common/pin_script.tcl
place_pins_from_script $block $flow_dir/router/pins.tcl

# Power grid
source $flow_dir/router/pdn.tcl

# M5 kept off the SRAM pins beside the macro's rails
# 52 pins of each SRAM lie within the height of one of the macro's own M4
# supply rails, which ends 24 nm inside the pin. Reached by a via from M5,
# such a pin got a patch that ran into the rail (a short to VDD), so M5 is
# kept off the macro's edge there and the router enters the pin along M4.
# A strap over the spot already keeps M5 away.
set access_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set rail_layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set keep [expr {round($rail_pin_keepout * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $access_layer} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set keepouts 0
foreach sram $srams {
  set rails {}
  foreach mterm [[$sram getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $rail_layer} {
          lappend rails [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach iterm [$sram getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set beside_rail 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        foreach rail $rails {
          lassign $rail rail_y0 rail_y1
          if {[$box yMin] >= $rail_y0 && [$box yMax] <= $rail_y1} {
            set beside_rail 1
          }
        }
      }
    }
    if {!$beside_rail} {
      continue
    }
    set pin [$iterm getBBox]
    set x0 [expr {[$pin xMin] - $keep}]
    set x1 [expr {[$pin xMax] + $keep}]
    set covered 0
    foreach strap $straps {
      lassign $strap strap_x0 strap_x1
      if {$strap_x0 < $x1 && $strap_x1 > $x0} {
        set covered 1
      }
    }
    if {!$covered} {
      odb::dbObstruction_create $block $access_layer $x0 [expr {[$pin yMin] - $keep}] $x1 [expr {[$pin yMax] + $keep}]
      incr keepouts
    }
  }
}
puts "M5 keep-outs at SRAM pins beside rails: $keepouts"

# Scan flops in place of plain flops
source $flow_dir/common/scan_swap.tcl

write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
