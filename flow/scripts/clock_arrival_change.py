#!/usr/bin/env python3
"""Largest change of clock arrival at the port registers between two layouts, against a tolerance."""

import argparse
import sys


def read_table(path):
    table = {}
    with open(path) as lines:
        for line in lines:
            name, late, early = line.rstrip("\n").split("\t")
            table[name] = (float(late), float(early))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BEFORE", "AFTER"), required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    failed = False
    for corner, before_path, after_path in args.corner:
        before = read_table(before_path)
        after = read_table(after_path)
        missing = sorted(set(before) - set(after))
        if missing or not before:
            print(f"clock-arrival {corner}: {len(missing)} of {len(before)} port registers missing after, "
                  f"first {missing[:3]}, FAIL")
            failed = True
            continue
        changes = sorted(((abs(after[name][side] - before[name][side]), name, label, before[name][side],
                           after[name][side]) for name in before for side, label in ((0, "late"), (1, "early"))),
                         reverse=True)
        change, name, label, old, new = changes[0]
        verdict = "PASS" if change <= args.tolerance_ps else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"clock-arrival {corner}: {len(before)} port registers, largest change {change:.2f} ps "
              f"({label} at {name}, {old:.2f} to {new:.2f} ps), tolerance {args.tolerance_ps:.1f} ps, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
