#!/usr/bin/env python3
"""Stream a final DEF to GDS with KLayout, with the cells' layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True,
                        help="cell and block layouts to merge")
    parser.add_argument("--layer-map", required=True,
                        help="the platform's KLayout technology file")
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may stay without a layout")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Layer map and reader options from the platform, with our own LEF list,
    # since the technology file names its LEFs relative to a flow folder.
    technology = db.Technology()
    technology.load(arguments.layer_map)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    # Every cell and block takes its layout from the GDS files, never from LEF.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cells and blocks: each layout fills the empty cell of the same name. A
    # block's GDS carries the library cells again, and those copies are skipped.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in arguments.gds:
        layout.read(gds, merge)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"Left as a black box: {cell.name}")
            continue
        missing.append(cell.name)
    if missing:
        print("Cells without a layout: " + " ".join(sorted(missing)))
        return 1

    # Library cells and blocks stay instances under the design's top cell
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Dates written as zero, so that the same database always streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"Wrote {arguments.out}: top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
