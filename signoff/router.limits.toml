# Router partition (zrtr_router): limits from the Zermatt-RTR hand-off sheet.
# Port budgets of the partition are the project's own and stand in signoff/router.toml.
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the sheet's estimate of about 20,000 per router

# Core clock: 1.0 GHz at SS, setup uncertainty 30 ps, hold 10 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Static IR drop: 2% per rail for the cluster, 0.4% of it inside a router
[limits]
ir_drop_pct = 0.4

# 3 mW per queue SRAM for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Partitions use M1 to M5; the top owns M6 and M7 over them, M8 and M9 carry power
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline fixed at RTL freeze from 54% utilization: 90.558 x 90.72 um
[[goal]]
figure = "die_area_um2"
min = 8215.0
max = 8216.0
