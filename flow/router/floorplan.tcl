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
set middle_y [expr {$core_bottom + round(($core_height - $sram_height) / 2 / $row_height) * $row_height}]

# SRAM pins are on the left edge, so SRAMs west of the centre column are mirrored (MY)
# to face it, and those east of it stay R0.
set column_west_x [expr {$column_centre - $column_half_width - $sram_width}]
set column_east_x [expr {$column_centre + $column_half_width}]
set sram_places [dict create \
  w    [list $core_left $middle_y MY] \
  e    [list [expr {$core_right - $sram_width}] $middle_y R0] \
  n    [list $column_west_x [expr {$core_top - $sram_height}] MY] \
  s    [list $column_west_x $core_bottom MY] \
  core [list $column_east_x $core_bottom R0]]

set sram_pin_pitch [expr {double([[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]) / $dbu}]
set placed {}
foreach sram $srams {
  set name [$sram getName]
  set port [served_input $name $port_order]
  if {[lsearch -exact $placed $port] >= 0} {
    error "two SRAMs serve input $port"
  }
  lappend placed $port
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
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance {*}$excluded

# Power grid
source $flow_dir/router/pdn.tcl

# Scan flops in place of plain flops
source $flow_dir/common/scan_swap.tcl

write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
