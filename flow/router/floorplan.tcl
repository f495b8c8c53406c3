# Router floorplan: outline, queue SRAMs, keep-outs, pins, taps and power grid

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/router/settings.tcl
open_stage netlist
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the synthesized area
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
set side [expr {sqrt($cell_area / $core_utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells and SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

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

# Pins by side
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set_io_pin_constraint -region top:* -pin_names [ports_matching $block $pins_north]
set_io_pin_constraint -region bottom:* -pin_names [ports_matching $block $pins_south]
set_io_pin_constraint -region right:* -pin_names [ports_matching $block $pins_east]
set_io_pin_constraint -region left:* -pin_names [ports_matching $block $pins_west]

# Edges in front of an SRAM that touches the core boundary get no pins.
set excluded {}
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $sram_halo}]
  set x1 [expr {double([$box xMax]) / $dbu + $sram_halo}]
  set y0 [expr {double([$box yMin]) / $dbu - $sram_halo}]
  set y1 [expr {double([$box yMax]) / $dbu + $sram_halo}]
  if {$x0 <= $core_left} { lappend excluded -exclude left:$y0-$y1 }
  if {$x1 >= $core_right} { lappend excluded -exclude right:$y0-$y1 }
  if {$y0 <= $core_bottom} { lappend excluded -exclude bottom:$x0-$x1 }
  if {$y1 >= $core_top} { lappend excluded -exclude top:$x0-$x1 }
}

# The channel between the S and core SRAMs carries the core SRAM's pins,
# so the edge below it gets no pins. Nor does the east edge beside the core
# SRAM, whose narrow strip there would wall them in.
set channel_x0 [expr {double([[$sram_of(s) getBBox] xMax]) / $dbu + $sram_halo}]
set channel_x1 [expr {double([[$sram_of(core) getBBox] xMin]) / $dbu - $sram_halo}]
lappend excluded -exclude bottom:$channel_x0-$channel_x1
set strip_y1 [expr {double([[$sram_of(core) getBBox] yMax]) / $dbu + $sram_halo}]
lappend excluded -exclude right:0-$strip_y1 -exclude bottom:$channel_x1-[expr {$core_right + $core_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance {*}$excluded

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
