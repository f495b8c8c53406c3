#!/usr/bin/env python3
"""Read a hand-off GDS back and hold its top cell to the block's LEF outline."""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;" % re.escape(macro), text, re.S)
    if not found:
        return None
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may have no shapes")
    arguments = parser.parse_args()
    label = "handoff-readback %s gds" % arguments.top

    def fail(message):
        print("%s: %s, FAIL" % (label, message))
        sys.exit(1)

    size = lef_size(arguments.lef, arguments.top)
    if size is None:
        fail("no SIZE of %s in %s" % (arguments.top, arguments.lef))

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail("GDS %s does not read: %s" % (arguments.gds, error))

    # One top cell, the block itself
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail("top cells %s, expected only %s" % (tops, arguments.top))
    top = layout.cell(arguments.top)

    # Outline as in the abstract, to the database unit
    box = top.dbbox()
    tolerance = layout.dbu
    if abs(box.left) > tolerance or abs(box.bottom) > tolerance \
            or abs(box.width() - size[0]) > tolerance or abs(box.height() - size[1]) > tolerance:
        fail("outline %s differs from the LEF size %.3f x %.3f um" % (box, size[0], size[1]))

    # Every cell drawn, apart from those that may stay empty
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0):
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        fail("%d cells without shapes, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

    print("%s: top cell %s, %.3f x %.3f um, %d cells, PASS"
          % (label, arguments.top, box.width(), box.height(), layout.cells()))


if __name__ == "__main__":
    main()
