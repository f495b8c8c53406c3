#!/usr/bin/env python3
"""Copy a SPEF without the first net that has a driver and a load."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

block = re.compile(r"^\*D_NET .*?^\*END\n", re.M | re.S)
for match in block.finditer(text):
    connections = match.group(0).split("*CONN", 1)[-1].split("*CAP", 1)[0]
    if connections.count("*I ") >= 2:
        break
else:
    sys.exit(f"no net with a driver and a load in {source}")

with open(target, "w") as handle:
    handle.write(text[:match.start()] + text[match.end():])
print(f"dropped {match.group(0).split()[1]} from {source}")
