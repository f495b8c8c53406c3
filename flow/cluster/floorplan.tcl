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

# Mesh and core links sit over their router's column or beside its row
for {set column 0} {$column < 4} {incr column} {
  set x0 [lindex $column_x $column]
  set x1 [expr {$x0 + $router_width}]
  set_io_pin_constraint -region top:$x0-$x1 -pin_names [ports_matching $block "mesh_n${column}_*"]
  set core_below [expr {$column + 4}]
  set_io_pin_constraint -region bottom:$x0-$x1 \
    -pin_names [ports_matching $block [list "mesh_s${column}_*" "core${column}_*" "core${core_below}_*"]]
}

# East and west mesh pins meet the next cluster's pins by abutment. Each east
# pin takes the height of its router's own east pin, and the west pin that it
# meets in the neighbour (tx to rx, rx to tx) takes the same height.
set pin_size [list $mesh_pin_width $mesh_pin_depth]
foreach row {0 1} {
  set east_router [$block findInst u_router_r${row}c3]
  set origin_y [lindex [$east_router getOrigin] 1]
  foreach name [ports_matching $block "mesh_e${row}_*"] {
    regexp "^mesh_e${row}_(tx|rx)_(.*)\$" $name -> direction signal
    set partner [expr {$direction eq "tx" ? "rx" : "tx"}]
    set router_pin [$router findMTerm "e_${direction}_$signal"]
    set box [lindex [[lindex [$router_pin getMPins] 0] getGeometry] 0]
    set y [expr {($origin_y + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    place_pin -pin_name $name -layer $pin_layer_horizontal \
      -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name "mesh_w${row}_${partner}_$signal" -layer $pin_layer_horizontal \
      -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
  }
}
set_io_pin_constraint -region left:* -pin_names [ports_matching $block {apb_* clk rst_n scan_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance

# Power grid
source $flow_dir/cluster/pdn.tcl

# Scan flops in place of plain flops
source $flow_dir/common/scan_swap.tcl

write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
