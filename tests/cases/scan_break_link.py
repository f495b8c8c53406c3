#!/usr/bin/env python3
"""Copy a netlist with one scan link cut: the serial input of one scan flop is tied low."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
position = int(sys.argv[3]) if len(sys.argv) > 3 else 500
with open(source) as handle:
    text = handle.read()
links = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(links) <= position:
    sys.exit(f"{source} has only {len(links)} scan links")
link = links[position]
with open(target, "w") as handle:
    handle.write(text[:link.start()] + ".SI(1'b0)" + text[link.end():])
print(f"cut scan link {position} ({link.group(1)})")
