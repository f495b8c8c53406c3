#!/usr/bin/env python3
"""Windows of the die that sign-off DRC runs checked, from their window layouts, and their union."""

import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

# The window layouts keep every shape that touches the window, so a rail or
# strap runs far past it. The centre is the median of the layers' centres,
# leaving out the die boundary and layers that run across the die.
BOUNDARY_LAYER = (235, 0)
MAX_SPAN_UM = 20.0

# A window is told from its neighbours by the vias V1 to V4, which are small
# and lie everywhere, so a window layout holds all of its own and few of theirs
VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0)}


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > MAX_SPAN_UM or box.height() > MAX_SPAN_UM:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"drc-windows FAIL: no layer to place {path}")
    die = top.dbbox_per_layer(layout.layer(*BOUNDARY_LAYER))
    if die.empty():
        die = top.dbbox()
    return statistics.median(xs), statistics.median(ys), die


def layer_regions(layout):
    regions = {}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in VIA_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return regions


def cell_box(layout, column, row, columns, rows, die):
    width = die.width() / columns
    height = die.height() / rows
    box = db.DBox(die.left + column * width, die.bottom + row * height,
                  die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    return db.Region(box.to_itype(layout.dbu))


# Via area of the whole layout in each grid window, by layer, kept across
# window layouts and runs, since every window layout looks up the same windows
TOTALS = {}
LAYOUTS = {}


def full_via_area(full_layout, via_indexes, column, row, grid, die):
    if (column, row) not in TOTALS:
        columns, rows = grid
        box = cell_box(full_layout, column, row, columns, rows, die)
        top = full_layout.top_cell()
        areas = {}
        for key, index in via_indexes.items():
            full = db.Region(top.begin_shapes_rec_overlapping(index, box.bbox()))
            full.merge()
            areas[key] = (full & box).area()
        TOTALS[(column, row)] = areas
    return TOTALS[(column, row)]


def best_cell(path, full_layout, via_indexes, grid, die):
    """The grid window whose vias the window layout holds most fully, near its centre."""
    x, y, _ = window_centre(path)
    columns, rows = grid
    guess_column = min(columns - 1, int(x / (die.width() / columns)))
    guess_row = min(rows - 1, int(y / (die.height() / rows)))
    layout = db.Layout()
    layout.read(path)
    regions = layer_regions(layout)
    scores = []
    for column in range(max(0, guess_column - 1), min(columns, guess_column + 2)):
        for row in range(max(0, guess_row - 1), min(rows, guess_row + 2)):
            box = cell_box(full_layout, column, row, columns, rows, die)
            held = total = 0
            areas = full_via_area(full_layout, via_indexes, column, row, grid, die)
            for key in via_indexes:
                total += areas[key]
                if key in regions:
                    held += (regions[key] & box).area()
            if total:
                scores.append((held / total, held, column, row))
    if not scores:
        raise SystemExit(f"drc-windows FAIL: no vias near the window of {path}")
    scores.sort(reverse=True)
    return scores[0][2], scores[0][3]


def run_windows(folder, gds):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        raise SystemExit(f"drc-windows FAIL: no window layouts in {folder}/drc")
    if gds not in LAYOUTS:
        LAYOUTS[gds] = db.Layout()
        LAYOUTS[gds].read(gds)
    full_layout = LAYOUTS[gds]
    top = full_layout.top_cell()
    die = top.dbbox_per_layer(full_layout.layer(*BOUNDARY_LAYER))
    if die.empty():
        die = top.dbbox()
    grid = (math.ceil(die.width() / 10.0 - 1e-9), math.ceil(die.height() / 10.0 - 1e-9))
    via_indexes = {}
    for index in full_layout.layer_indexes():
        info = full_layout.get_info(index)
        if (info.layer, info.datatype) in VIA_LAYERS:
            via_indexes[(info.layer, info.datatype)] = index
    windows = set()
    for path in paths:
        windows.add(best_cell(path, full_layout, via_indexes, grid, die))
    if len(windows) != len(paths):
        raise SystemExit(f"drc-windows FAIL: {len(paths)} window layouts in {folder} fall in "
                         f"{len(windows)} grid windows")
    return grid, windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="--out folders of signoff drc runs")
    parser.add_argument("--gds", required=True, help="the layout that the runs checked")
    parser.add_argument("--list", action="store_true", help="print each run's windows as column,row")
    args = parser.parse_args()
    union = set()
    grid = None
    for folder in args.folders:
        run_grid, windows = run_windows(folder, args.gds)
        if grid is not None and run_grid != grid:
            raise SystemExit(f"drc-windows FAIL: {folder} has a {run_grid} grid, not {grid}")
        grid = run_grid
        new = windows - union
        union |= windows
        line = f"{folder}: {len(windows)} windows, {len(new)} new, {len(union)} of {grid[0] * grid[1]} so far"
        if args.list:
            line += ": " + " ".join(f"{column},{row}" for column, row in sorted(windows))
        print(line)
    total = grid[0] * grid[1]
    missing = [(column, row) for column in range(grid[0]) for row in range(grid[1]) if (column, row) not in union]
    print(f"drc-windows: {len(union)} of {total} windows checked ({100.0 * len(union) / total:.1f}%), "
          f"{len(missing)} never checked")


if __name__ == "__main__":
    sys.exit(main())
