#!/usr/bin/env python3
"""Picture of a placed block from its DEF: every cell as its outline, the
cells that an ECO added in red, macros in green."""

import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="instance names to mark, * as wildcard")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_*"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1000)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(db.LayerInfo(number, 0)) for number, kind in enumerate(["die", "cell", "macro", "eco"])}

    units = 1000.0
    marked = 0
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.DBox(*numbers[:4]))
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            width, height = sizes.get(master, (0.0, 0.0))
            if width == 0.0 or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if any(fnmatch.fnmatchcase(master, glob) for glob in args.macros):
                kind = "macro"
            elif any(fnmatch.fnmatchcase(name, glob) for glob in args.cells):
                kind = "eco"
                marked += 1
            else:
                kind = "cell"
            top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    if marked == 0:
        raise SystemExit("eco-picture: no cell of the DEF matches the names given")

    path = args.out + ".gds"
    layout.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(path, True)
    view.max_hier()
    view.clear_layers()
    colours = {"die": (0x000000, 0, False), "cell": (0xb0b0c0, 1, False), "macro": (0x60a060, 0, False),
               "eco": (0xff0000, 0, False)}
    for number, kind in enumerate(["die", "cell", "macro", "eco"]):
        colour, dither, _ = colours[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "die" else dither
        properties.width = 3 if kind == "eco" else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(args.out, args.pixels, args.pixels)
    print(f"eco-picture: {marked} cells marked in {args.out}")


if __name__ == "__main__":
    main()
