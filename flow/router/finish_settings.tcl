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

# Repair after the tree, in ps
set setup_margin 5
set hold_margin 5
set sram_hold_uncertainty 30

# Routing
set clock_min_routing_layer M3

# Finishing
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
