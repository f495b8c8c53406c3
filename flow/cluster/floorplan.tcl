# Cluster floorplan: routers in two rows of four, strips and channels, pins
# above and below their router column, power mesh

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/open.tcl
source $flow_dir/cluster/settings.tcl
open_stage netlist
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Router columns and rows
# Router origins sit on a grid common to the sites, the rows and the M4 and
# M5 tracks, so the routers' own rows and pins line up with the top's.
set router [[ord::get_db] findMaster $router_master]
set router_width [expr {double([$router getWidth]) / $dbu}]
set router_height [expr {double([$router getHeight]) / $dbu}]
set column_x [list [snap_up $west_strip $router_grid_x]]
for {set column 1} {$column < 4} {incr column} {
  set previous [lindex $column_x end]
  lappend column_x [snap_down [expr {$previous + $router_width + $channel_width}] $router_grid_x]
}
set row_y(1) [snap_up $south_strip $router_grid_y]
set row_y(0) [snap_down [expr {$row_y(1) + $router_height + $channel_width}] $router_grid_y]

# Outline: strips on every side, core on the site and row grid
set site_width 0.054
set row_height 0.27
set die_width [expr {2 * $core_margin + [snap_up [expr {[lindex $column_x 3] + $router_width + $east_strip - 2 * $core_margin}] $site_width]}]
set die_height [expr {2 * $core_margin + [snap_up [expr {$row_y(0) + $router_height + $north_strip - 2 * $core_margin}] $row_height]}]
puts [format "Outline: router %.3f x %.3f um, die %.3f x %.3f um, columns at %s, rows at %.3f and %.3f" \
  $router_width $router_height $die_width $die_height $column_x $row_y(0) $row_y(1)]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Routers by instance name u_router_r<row>c<col>
set routers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $router_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_router_r([01])c([0-3])$} $name -> row column]} {
    error "router instance $name has no row and column in its name"
  }
  place_macro -macro_name $name -location [list [lindex $column_x $column] $row_y($row)] -orientation R0
  $inst setPlacementStatus FIRM
  lappend routers $inst
}
if {[llength $routers] != 8} {
  error "expected 8 routers, found [llength $routers]"
}

# Keep-outs around the routers
set halo [expr {round($router_halo * $dbu)}]
foreach inst $routers {
  set box [$inst getBBox]
  odb::dbBox_create $inst $halo $halo $halo $halo
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Rows, taps and end caps in the strips and channels
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $router_halo -halo_width_y $router_halo

# Pins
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

# Pins of release 1.2
# Chip integration was given the pins of release 1.2, so every signal pin is
# placed where that layout has it, from a script that
# flow/scripts/pin_placement.py wrote from it. Release 1.2 placed the mesh N
# pins over their router's column on the top edge, the mesh S and core pins
# under it on the bottom edge, the APB, clock, reset and scan pins on the left
# edge, and the east and west mesh pins by the abutment rule below.
source $flow_dir/common/pin_script.tcl
place_pins_from_script $block $flow_dir/cluster/pins.tcl

# East and west mesh pins meet the next cluster's pins by abutment. Each east
# pin takes the height of its router's own east pin, and the west pin that it
# meets in the neighbour (tx to rx, rx to tx) takes the same height. The pin
# script must agree with this rule.
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no pin $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_right [expr {round($die_width * $dbu)}]
set mesh_width [expr {round($mesh_pin_width * $dbu)}]
set mesh_depth [expr {round($mesh_pin_depth * $dbu)}]
set rule_faults {}
set rule_pins 0
foreach row {0 1} {
  set east_router [$block findInst u_router_r${row}c3]
  set origin_y [lindex [$east_router getOrigin] 1]
  foreach name [ports_matching $block "mesh_e${row}_*"] {
    regexp "^mesh_e${row}_(tx|rx)_(.*)\$" $name -> direction signal
    set partner [expr {$direction eq "tx" ? "rx" : "tx"}]
    set router_pin [$router findMTerm "e_${direction}_$signal"]
    set box [lindex [[lindex [$router_pin getMPins] 0] getGeometry] 0]
    set centre_y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
    set want_y0 [expr {$centre_y - $mesh_depth / 2}]
    set want_y1 [expr {$centre_y + $mesh_depth / 2}]
    foreach {pin want_x0 want_x1} [list $name [expr {$die_right - $mesh_width}] $die_right \
                                      "mesh_w${row}_${partner}_$signal" 0 $mesh_width] {
      set got [pin_box $block $pin]
      if {$got ne [list $want_x0 $want_y0 $want_x1 $want_y1]} {
        lappend rule_faults "$pin at $got, rule $want_x0 $want_y0 $want_x1 $want_y1"
      }
      incr rule_pins
    }
  }
}
if {[llength $rule_faults] > 0} {
  error "pin script and abutment rule differ at [llength $rule_faults] pins: [lrange $rule_faults 0 4]"
}
puts "Abutment rule: $rule_pins east and west mesh pins where the rule puts them"

# Power grid
source $flow_dir/cluster/pdn.tcl

# Scan flops in place of plain flops
source $flow_dir/common/scan_swap.tcl

write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
