# Modes, power goal, macros, scan, port budgets and exceptions of the router,
# shared by the sign-off of release 1.3 and that of the ECO revision

[[mode]]
name = "func"
sdc = ["flow/sdc/router_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/router_shift.sdc"]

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
# N and S inputs keep 20 ps for flat timing's later reference, and outputs
# 20 ps for the cluster's earlier one (Budgets).
[[timing.port]]
name = ["n_*", "s_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [-0.015, 0.700]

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
