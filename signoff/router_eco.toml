# Release 1.4 ERRORS fields (first drop's tag and input) as a functional ECO
# on the routed router of release 1.3
include = "signoff/router.limits.toml"
design = "designs/router_eco.json"

[files]
synth = "build/eco/router/1_synth.v"
def = "build/eco/router/6_final.def"
gds = "build/eco/router/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/router_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/router_shift.sdc"]

# The abstract that the cluster and chip integration were given (release 1.1):
# the ECO must give it again (specification, Floorplan)
[[rebuilt]]
committed = "flow/router/zrtr_router.lef"
built = "build/eco/router/zrtr_router.lef"

# The ECO starts from the routed release 1.3 router and keeps its ports,
# pins, outline, placement and clock tree. Only the cells that the ECO adds
# or removes are exempt.
[frozen]
start = "build/router/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config.first_tag_q*", "u_config.first_input_q*", "_34049_", "_34058_", "_34067_",
  "u_config.read_data_q[13]$_DFF_P__2565", "u_config.read_data_q[14]$_DFF_P__2564",
  "u_config.read_data_q[15]$_DFF_P__2563", "_34031_", "_34040_", "_34048_", "_34057_", "_34066_",
  "_34030_", "_34039_", "_34045_", "_34046_", "_34047_", "_34054_", "_34055_", "_34056_",
  "_34063_", "_34064_", "_34065_", "_34023_", "_34026_", "_34029_", "_34036_", "_34037_",
  "_34038_", "_34043_", "_34044_", "_34052_", "_34053_", "_34061_", "_34062_", "_34018_",
  "_34022_", "_34034_", "_34035_", "_34041_", "_34042_", "rebuffer1270", "_34050_", "_34051_",
  "_34059_", "_34060_", "_34014_", "_34017_", "rebuffer11788", "_34032_", "_34033_"
]
reason = "the first_tag_q and first_input_q flops are new registers, hung on the clock leaf of the drop flags; the other cells made the old next state of read_data_q[15:8] (three tie cells and the gates that only fed those bits) and are left without load by the new one"

# ECO size from the synthesized cones: 104 gates, 8 inverters and 8 flops
# that the start layout lacks, with up to 40 repair buffers (one for every
# three new cells); at most the 50 cells that fed only read_data_q[15:8]
# can be left without load
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 50

# Release 1.2 target: router power in the sustained workload, with the queue
# SRAM clocks gated (45.28 mW at release 1.1)
[[goal]]
figure = "power_mw"
max = 36.0

# The kit's register file model has other pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# Port budgets of the partition, derived from the cluster's in the specification (Budgets).
# Mesh outputs hold 15 ps past the mean edge, for the skew between routers (Clocks).
# N and S inputs keep 20 ps for flat timing's later reference (Budgets).
[[timing.port]]
name = ["n_*", "s_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [-0.015, 0.680]

[[timing.port]]
name = ["e_*", "w_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [-0.015, 0.600]

[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.450]

# Scan data crosses the top between the far routers and the cluster's west pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Word-addressed window, and write-data bits that no register field holds
[[allow]]
what = "unread_input"
names = ["cfg_address[0]", "cfg_address[1]", "cfg_write_data[13]", "cfg_write_data[14]", "cfg_write_data[15]", "cfg_write_data[24]", "cfg_write_data[25]", "cfg_write_data[26]", "cfg_write_data[27]", "cfg_write_data[28]", "cfg_write_data[29]", "cfg_write_data[30]", "cfg_write_data[31]"]
reason = "registers are 32-bit words, so the byte offset is ignored, and bits 15:13 and 31:24 of the written word fall in no field of any router register"
