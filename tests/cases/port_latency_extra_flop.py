#!/usr/bin/env python3
"""Copy the cluster netlist with one more flop between a core input and its router."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
router = sys.argv[3] if len(sys.argv) > 3 else "u_router_r0c2"
pin = sys.argv[4] if len(sys.argv) > 4 else "core_rx_valid"
with open(source) as handle:
    text = handle.read()

start = text.find(f"zrtr_router {router} ")
connection = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start)
if start < 0 or not connection:
    sys.exit(f"{router}.{pin} not found in {source}")
net = connection.group(1).strip()
text = text[:connection.start()] + f".{pin}(extra_stage_q)" + text[connection.end():]

flop = (" wire extra_stage_q;\n"
        " DFFHQNx1_ASAP7_75t_R extra_stage (.CLK(clk),\n"
        f"    .D({net}),\n"
        "    .QN(extra_stage_q));\n")
end = text.find("endmodule", start)
with open(target, "w") as handle:
    handle.write(text[:end] + flop + text[end:])
print(f"extra flop on {router}.{pin} (net {net})")
