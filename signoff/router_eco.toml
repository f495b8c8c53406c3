# Release 1.4 ERRORS fields (first drop's tag and input) as a functional ECO
# on the routed router of release 1.3
include = ["signoff/router.limits.toml", "signoff/router_common.toml"]
design = "build/eco/designs/router.json"

[files]
synth = "build/eco/router/1_synth.v"
def = "build/eco/router/6_final.def"
gds = "build/eco/router/6_final.gds"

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
reason = "the first_tag_q and first_input_q flops are new registers, hung on the leaves of the ungated branch that clocks the drop flags; the other cells made the old next state of read_data_q[15:8] (three tie cells and the gates that only fed those bits) and are left without load by the new one"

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
