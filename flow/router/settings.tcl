# Router partition settings, by stage

# Floorplan
# The outline is fixed (specification, Floorplan): sized once at the RTL
# freeze from the synthesized area at 54% utilization, and kept since, so
# that the router's abstract stays the one the cluster was given.
set core_utilization 0.54
set die_width 90.558
set die_height 90.72
set core_margin 1.08
set site asap7sc7p5t
set sram_master fakeregfile_128x64
set sram_clock_pins {rclk wclk}
set sram_clock_gate_master ICGx*_ASAP7_75t_*
set sram_clock_gate_cell ICGx8DC_ASAP7_75t_L
set sram_halo 1.08
set rail_pin_keepout 0.2
set column_half_width 10.8
set sram_channel 4.32
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 2.0
set pins_north {n_*}
set pins_south {s_* core_*}
set pins_east {e_*}
set pins_west {w_* clk rst_n cfg_* scan_*}

# Power grid, in um
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set rail_end_reach 0.6
set rail_end_gap 0.1
set supply_pin_layer M5

# Scan: chains of one clock domain each, as {clock chain_index}
set scan_chains {{clk 0} {clk 1}}
set scan_band_height 20.0

# Routing
set min_routing_layer M2
set max_routing_layer M5
set layer_adjustment 0.15

# Placement
set place_density 0.62
