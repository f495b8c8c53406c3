include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"
patience = 3

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/6_final.def"
gds = "build/cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cluster_shift.sdc"]

# The kit's register file model has other pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Router partition, hardened at its own level
[[macro]]
name = "zrtr_router"
lef = "build/router/zrtr_router.lef"
gds = "build/router/6_final.gds"
lib = { slow = "build/router/zrtr_router_ss.lib", typical = "build/router/zrtr_router_tt.lib", fast = "build/router/zrtr_router_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "asynchronous reset pins, each released through its own two-flop synchronizer"

# Four-phase handshake of the APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.request_q", "u_apb_target.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase handshake"

# Held request and response words of the APB crossing
[[crossing]]
scheme = "qualified"
from = ["u_apb_port.held_write_q", "u_apb_port.held_address_q", "u_apb_port.held_write_data_q", "u_apb_target.error_q", "u_apb_target.read_data_q"]
reason = "held stable from before the request rises until the acknowledge falls"

# The APB slave captures a transfer in its setup phase and is never ready earlier than the access phase
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes the transfer from psel alone and raises pready no earlier than the access phase, so penable adds nothing"

# Word-addressed registers
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"
