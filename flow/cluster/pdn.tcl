# Cluster power grid, from the M9 bump straps down to the routers' M5 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Router supply pins, from the router's abstract
proc supply_pin_box {master} {
  set y_min {}
  set y_max {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {$y_min eq "" || [$box yMin] < $y_min} { set y_min [$box yMin] }
        if {$y_max eq "" || [$box yMax] > $y_max} { set y_max [$box yMax] }
      }
    }
  }
  if {$y_min eq ""} {
    error "[$master getName] has no M5 supply pins"
  }
  return [list $y_min $y_max]
}

set router [[ord::get_db] findMaster $router_master]
lassign [supply_pin_box $router] pin_y_min pin_y_max
set pin_middle [expr {double($pin_y_min + $pin_y_max) / 2 / $dbu}]

# Middle of the supply pins in each router row, in die coordinates
set pin_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $router_master} {
    lappend pin_rows [expr {double([lindex [$inst getOrigin] 1]) / $dbu + $pin_middle}]
  }
}
set pin_rows [lsort -real -unique $pin_rows]
puts [format "Router supply pins: middle %.3f um above the origin, rows at %s" $pin_middle $pin_rows]

# M8 pairs, VDD below VSS, centred on the pin middle of both rows
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pair_half [expr {($m8_strap_width + $m8_strap_spacing) / 2}]
set m8_pitch $m8_target_pitch
if {[llength $pin_rows] > 1} {
  set row_pitch [expr {[lindex $pin_rows end] - [lindex $pin_rows 0]}]
  set m8_pitch [expr {$row_pitch / ceil($row_pitch / $m8_target_pitch - 1e-6)}]
}
set first_vdd [expr {[lindex $pin_rows 0] - $pair_half - $core_y}]
set first_vdd [expr {$first_vdd - floor(($first_vdd - $m8_strap_width / 2) / $m8_pitch) * $m8_pitch}]
puts [format "M8 pairs: pitch %.4f um, first VDD strap %.3f um above the core" $m8_pitch $first_vdd]

# Strips and channels, and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 2}] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_pitch -offset $first_vdd -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 pass V6, whose default arrays stand closer than
# the layout rules allow, so they get a wider cut pitch too. Their rows are
# capped because a stack as tall as the M8 strap leaves an M6 patch over the
# layer's 0.64 um width limit, and a V7 array one cut longer than the V6
# array under it, whose end cuts then lack their M7 enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows

# Wider cut pitch between M8 and M9 than the tool's default, which the
# layout rules refuse.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Routers: M6 straps across their M5 supply pins, M7 straps up to M8
define_pdn_grid -name router -macro -cells $router_master -voltage_domains CORE \
  -orient {R0} -halo [list $router_halo $router_halo $router_halo $router_halo]

# The IR analysis feeds a router's current into its supply pins at their
# middle, so two M6 pairs sit round that line, with VDD just below it and VSS
# just above. The first pair repeats along the pins every landing_pitch. The
# grid tool drops a strap that comes within about 0.1 um of a strap of another
# add_pdn_stripe, hence the 0.16 um gap.
set landing_set [expr {2 * ($landing_strap_width + $landing_strap_spacing)}]
set landing_band [expr {$pin_middle - 0.75 * $landing_set}]
set landing_start [expr {$landing_band - floor($landing_band / $landing_pitch) * $landing_pitch}]
add_pdn_stripe -grid router -layer M6 -width $landing_strap_width -spacing $landing_strap_spacing \
  -pitch $landing_pitch -offset $landing_start -starts_with GROUND
foreach net {VSS VDD} shift {0 1} {
  set offset [expr {$landing_band + $landing_set + $shift * $landing_set / 2}]
  add_pdn_stripe -grid router -layer M6 -width $landing_strap_width -pitch $landing_pitch \
    -offset $offset -number_of_straps 1 -nets $net
}

add_pdn_stripe -grid router -layer M7 -width $riser_strap_width -spacing $riser_strap_spacing \
  -pitch $riser_pitch -offset [expr {$riser_pitch / 2}]
# Two columns of V5 cuts fit across the 0.12 um pins
add_pdn_connect -grid router -layers {M5 M6} -cut_pitch [list $landing_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid router -layers {M6 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid router -layers {M7 M8} -cut_pitch $stack_cut_pitch

pdngen
