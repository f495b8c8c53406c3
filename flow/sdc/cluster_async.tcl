# Asynchronous resets and the APB crossing of zrtr_cluster

# Resets
# rst_n and apb_presetn are asynchronous and reach only the asynchronous
# clears of the reset synchronizers' flops. Through the clear-to-Q arc of
# its last flop, each synchronizer drives one plain flop, which retimes both
# assertion and release to its own clock before any other register sees
# them. Their wires are held within one core period, and removal is not
# checked because the release is resynchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# APB crossing
# Only the req and ack synchronizers and the held address, data and
# response registers cross between clk and apb_pclk. The held registers
# are stable while req or ack is up, so one core period bounds the skew
# between them and the synchronized handshake. The clocks are unrelated,
# so their tree latencies and the hold check mean nothing here.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
