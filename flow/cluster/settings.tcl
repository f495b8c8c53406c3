# Cluster top settings, by stage

# Floorplan
set router_master zrtr_router
set west_strip 20.0
set east_strip 6.0
set north_strip 6.0
set south_strip 10.0
set channel_width 12.0
set router_grid_x 0.432
set router_grid_y 2.16
set router_halo 0.54
set core_margin 1.08
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set mesh_pin_width 0.084
set mesh_pin_depth 0.024
set pins_north {mesh_n*}
set pins_south {mesh_s* core*}
set pins_east {mesh_e*}
set pins_west {mesh_w* apb_* clk rst_n scan_*}

# Power grid
set rail_strap_width 0.12
set rail_strap_spacing 0.072
set rail_strap_pitch 2.976
set mesh_strap_width 1.6
set mesh_strap_spacing 1.6
set mesh_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_spacing 1.04
set m8_target_pitch 5.4
set landing_strap_width 0.544
set landing_strap_spacing 0.16
set landing_pitch 4.928
set riser_strap_width 0.544
set riser_strap_spacing 0.072
set riser_pitch 4.48
set supply_pin_layer M9
set stack_cut_pitch 0.078
set landing_cut_pitch 0.06
set stack_max_rows 7
set mesh_cut_pitch 0.114

# Scan: chains of one clock domain each, as {clock chain_index}
set scan_chains {{clk 16} {apb_pclk 17}}
set scan_band_height 20.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set layer_adjustment 0.25

# Placement
set place_density 0.5

# Clock at the router pins: a delay cell and a driver of their own beside
# each pin, the delay cell sized from the list so that every pin arrives
# router_clock_lead after the pins' mean after the tree (ps, um)
set router_clock_pin clk
set router_clock_lead 40.0
set router_clock_offset 1.5
set router_clock_max_slew 18.0
set router_clock_driver BUFx12f_ASAP7_75t_L
set router_clock_sizes {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_R
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Hold uncertainty of the top's registers behind input ports during repair
set port_hold_uncertainty 40
