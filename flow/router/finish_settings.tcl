# Router settings from the clock tree on, by stage

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
# A leaf cluster of the core input registers, spread 28 um along the south
# edge and driven from one end, put its far register 50.1 ps after the mean
# of the port registers, over the 50 ps that the sign-off allows.
set clock_sink_max_diameter 20
# The tree builder sizes clock gates up to the DC variants, whose enable
# setup at SS is about 110 ps against 60 ps for ICGx1 to ICGx5. An input's
# data gate takes its enable from the port through one cell, and that setup
# took the N input's margin in flat timing, so every stage from the tree on
# keeps to the plain gates. The SRAM clock gates keep the floorplan's cell.
set clock_gate_dont_use {ICGx*DC_ASAP7_75t_*}

# Repair after the tree, in ps
set setup_margin 5
set hold_margin 5
set sram_hold_uncertainty 30
# The N and S valid inputs enable their data clock gate, which is clocked
# about 100 ps before their input register. Their registers get 30 ps more
# hold uncertainty during repair, so that the router's hold buffers go on the
# register's branch alone and the cluster needs none ahead of the router pin,
# where one had taken 33 ps from the gate's setup in flat timing.
set valid_inputs {n_rx_valid s_rx_valid}
set valid_hold_uncertainty 40

# Routing
set clock_min_routing_layer M3

# Finishing
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
