#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

from design_files import CheckError, read_def

FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--limit", type=float, default=0.25)
    parser.add_argument("--physical", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])
    args = parser.parse_args()

    failures = 0
    print(f"{'layout':<40}  {'cells':>7}  {'R':>6}  {'L':>6}  {'SL':>6}  SLVT share")
    for path in args.defs:
        design = read_def(path)
        counts = Counter()
        for component in design.components:
            if any(fnmatch.fnmatchcase(component.master, pattern) for pattern in args.physical):
                continue
            match = FLAVOUR.search(component.master)
            if match:
                counts[match.group(1)] += 1
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"{path}: no standard cells")
        unknown = set(counts) - {"R", "L", "SL", "SRAM"}
        if unknown:
            raise CheckError(f"{path}: unknown threshold flavours {sorted(unknown)}")
        share = counts["SL"] / total
        verdict = "ok" if share <= args.limit else f"FAIL (limit {args.limit:.0%})"
        print(f"{path:<40}  {total:>7}  {counts['R']:>6}  {counts['L']:>6}  {counts['SL']:>6}  {share:6.1%} {verdict}")
        failures += share > args.limit
    print("slvt-share " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"slvt-share FAIL: {error}")
        sys.exit(1)
