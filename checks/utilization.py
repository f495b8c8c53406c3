#!/usr/bin/env python3
"""Core utilization of a layout, and the channels between the router instances of the cluster."""

import argparse
import fnmatch
import sys

from design_files import CheckError, read_def, read_lef_sizes


def core_box(design):
    if not design.rows:
        raise CheckError("the DEF has no rows")
    boxes = []
    for _site, x, y, count_x, count_y, step_x, step_y in design.rows:
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
    return boxes


def component_box(component, sizes, units):
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + round(width * units), component.y + round(height * units))


def utilization(design, sizes, physical, row_height):
    boxes = core_box(design)
    low_x = min(box[0] for box in boxes)
    low_y = min(box[1] for box in boxes)
    high_x = max(box[2] for box in boxes)
    high_y = max(box[3] for box in boxes) + row_height
    core_area = (high_x - low_x) * (high_y - low_y) / design.units ** 2
    cell_area = 0.0
    for component in design.components:
        if any(fnmatch.fnmatchcase(component.master, pattern) for pattern in physical):
            continue
        if component.master not in sizes:
            raise CheckError(f"no LEF size for {component.master}")
        width, height = sizes[component.master]
        cell_area += width * height
    return cell_area, core_area


def channels(design, sizes, master):
    """Gaps between neighbouring instances of the master, along rows and columns."""
    boxes = {component.name: component_box(component, sizes, design.units)
             for component in design.components if component.master == master}
    if len(boxes) < 2:
        raise CheckError(f"fewer than two instances of {master}")
    gaps = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0 and b[0] >= a[2]:
                between = [other for other in names if other not in (first, second)
                           and boxes[other][0] >= a[2] and boxes[other][2] <= b[0]
                           and min(boxes[other][3], a[3]) > max(boxes[other][1], a[1])]
                if not between:
                    gaps.append(("x", first, second, (b[0] - a[2]) / design.units))
            if overlap_x > 0 and b[1] >= a[3]:
                between = [other for other in names if other not in (first, second)
                           and boxes[other][1] >= a[3] and boxes[other][3] <= b[1]
                           and min(boxes[other][2], a[2]) > max(boxes[other][0], a[0])]
                if not between:
                    gaps.append(("y", first, second, (b[1] - a[3]) / design.units))
            if first < second and overlap_x > 0 and overlap_y > 0:
                gaps.append(("overlap", first, second, -1.0))
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, help="expected utilization")
    parser.add_argument("--tolerance", type=float, default=0.03)
    parser.add_argument("--channel-master", help="macro whose instances are separated by channels")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--physical", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])
    args = parser.parse_args()

    sizes, _classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    heights = sorted({row[2] for row in design.rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        raise CheckError("fewer than two row heights in the DEF")
    row_height = min(steps)

    failures = 0
    cell_area, core_area = utilization(design, sizes, args.physical, row_height)
    share = cell_area / core_area
    print(f"{args.def_file}: cell area {cell_area:.1f} um2, core area {core_area:.1f} um2, utilization {share:.1%}")
    if args.target is not None:
        if abs(share - args.target) > args.tolerance:
            print(f"FAIL: utilization {share:.1%} is not within {args.tolerance:.0%} of {args.target:.0%}")
            failures += 1
    elif share > 1.0:
        print("FAIL: the cells do not fit the core")
        failures += 1

    if args.channel_master:
        print(f"{'axis':<7}  {'from':<16}  {'to':<16}  gap (um)")
        for axis, first, second, gap in channels(design, sizes, args.channel_master):
            verdict = "ok"
            if axis == "overlap":
                verdict = "FAIL (overlap)"
            elif gap > args.max_channel:
                verdict = f"FAIL (over {args.max_channel} um)"
            print(f"{axis:<7}  {first:<16}  {second:<16}  {gap:8.3f}  {verdict}")
            failures += verdict != "ok"
    print("utilization " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"utilization FAIL: {error}")
        sys.exit(1)
