# Cluster top level (zrtr_cluster): limits from the Zermatt-RTR hand-off sheet.
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the sheet's estimate of about 10,000 at the top

# Core clock: 1.0 GHz at SS, setup uncertainty 30 ps, hold 10 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# APB clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# North and south mesh links cross a compute-core row at chip level
[[timing.port]]
name = ["mesh_n*", "mesh_s*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# East and west mesh links go to the abutting cluster
[[timing.port]]
name = ["mesh_e*", "mesh_w*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Core ports
[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in functional mode are held like core ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Every port in scan shift: half the 10 ns period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Static IR drop: 2% per rail for the cluster, 1.6% of it in the top level
[limits]
ir_drop_pct = 1.6

# The top routes signals up to M7 over the partitions; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: one flit per cycle on every output fed by two or more active
# tags from different inputs (FIGURE contended_output_rate, flits per cycle)
[[goal]]
figure = "bench_contended_output_rate"
min = 1.0

# Fixed latencies, pin to pin without contention (FIGURE lines in cycles)
[[goal]]
figure = "bench_west_east_latency"
max = 21

[[goal]]
figure = "bench_north_south_latency"
max = 11

# Core port latency identical for all eight routers: spread of core-in to
# core-out latency over the routers (FIGURE core_latency_spread, cycles)
[[goal]]
figure = "bench_core_latency_spread"
max = 0

# Outline fixed at RTL freeze from the router outline, 11.2 um channels and
# the edge strips: about 424.1 x 209.3 um, twice as wide as tall
[[goal]]
figure = "die_area_um2"
min = 88730.0
max = 88740.0
