#!/usr/bin/env python3
"""Copy a router netlist with the data input of one output valid register tied low."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
register = sys.argv[3] if len(sys.argv) > 3 else "u_crossbar.tx_valid_q[0]"
with open(source) as handle:
    text = handle.read()
instance = re.search(re.escape(register) + r"\S*\s*\((.*?)\);", text, re.S)
if not instance:
    sys.exit(f"{register} not found in {source}")
body = re.sub(r"\.D\([^()]*\)", ".D(1'b0)", instance.group(1), count=1)
with open(target, "w") as handle:
    handle.write(text[:instance.start(1)] + body + text[instance.end(1):])
print(f"data input of {register} tied low")
