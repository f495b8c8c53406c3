# Cluster power grid: M8/M9 mesh over everything, stacked down to the routers'
# M5 supply pins and to the M5 straps of the strips and channels

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Strips and channels, and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 2}] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 2}]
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

# Routers: via stacks from the mesh down to their M5 supply pins
define_pdn_grid -name router -macro -cells $router_master -voltage_domains CORE \
  -orient {R0} -halo [list $router_halo $router_halo $router_halo $router_halo]
add_pdn_connect -grid router -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows

pdngen
