# Cluster settings from the clock tree on, by stage

# Clock tree
set clock_wire_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 25

# Repair after the tree, in ps. Extraction took 7 ps of hold from a scan
# input at a margin of 5, so the top keeps 10.
set setup_margin 5
set hold_margin 10

# Routing
set clock_min_routing_layer M4

# Finishing
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
