#!/usr/bin/env python3
# Pin tables of zrtr_cluster by edge, from the routed DEF

import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

LINK_PORT = re.compile(r"^((?:mesh_[nsew]\d)|(?:core\d))_")
FACING = {"tx_valid": "rx_valid", "tx_data": "rx_data", "rx_credit_valid": "tx_credit_valid",
          "rx_credit_tag": "tx_credit_tag"}
FACING.update({value: key for key, value in FACING.items()})
SINGLE_PINS = ("clk", "rst_n", "apb_pclk", "apb_presetn", "scan_en", "apb_psel", "apb_penable",
               "apb_pwrite", "apb_pready", "apb_pslverr")


def read_pins(path):
    pins = {}
    die = None
    dbu = 1000
    section = False
    statement = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
            if match:
                die = [int(value) / dbu for value in match.groups()]
            if stripped.startswith("PINS "):
                section = True
                continue
            if stripped.startswith("END PINS"):
                break
            if not section:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ SPECIAL" in text:
                continue
            match = re.search(r"- (\S+) .*\+ DIRECTION (\w+).*\+ LAYER (\w+) "
                              r".*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if not match:
                raise SystemExit(f"pin-tables FAIL: pin without a place in {path}: {text[:80]}")
            name, direction, layer, x, y = match.groups()
            pins[name] = {"direction": direction, "layer": layer, "x": int(x) / dbu, "y": int(y) / dbu}
    if die is None or not pins:
        raise SystemExit(f"pin-tables FAIL: no die area or no pins in {path}")
    return die, pins


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def along(pin, edge):
    return pin["x"] if edge in ("north", "south") else pin["y"]


def port_of(name):
    match = LINK_PORT.match(name)
    if match:
        return match.group(1)
    return re.sub(r"\[\d+\]$", "", name)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}"


def edge_rows(pins, die):
    by_edge = defaultdict(list)
    for name, pin in pins.items():
        by_edge[edge_of(pin, die)].append(name)
    rows = []
    for edge in ("north", "south", "east", "west"):
        names = sorted(by_edge[edge], key=lambda name: along(pins[name], edge))
        positions = [along(pins[name], edge) for name in names]
        pitches = [after - before for before, after in zip(positions, positions[1:])]
        layers = sorted({pins[name]["layer"] for name in names})
        ports = []
        for name in names:
            if port_of(name) not in ports:
                ports.append(port_of(name))
        rows.append([edge, str(len(names)), ", ".join(layers), span(positions),
                     f"{min(pitches):.3f}" if pitches else "", ", ".join(f"``{port}``" for port in ports)])
    return rows


def port_rows(pins, die):
    by_port = defaultdict(list)
    for name in pins:
        by_port[port_of(name)].append(name)
    spans = {}
    for port, names in by_port.items():
        edges = {edge_of(pins[name], die) for name in names}
        if len(edges) != 1:
            raise SystemExit(f"pin-tables FAIL: port {port} has pins on {', '.join(sorted(edges))}")
        edge = edges.pop()
        positions = [along(pins[name], edge) for name in names]
        spans[port] = (edge, min(positions), max(positions))
    rows = []
    order = {"north": 0, "south": 1, "east": 2, "west": 3}
    for port in sorted(by_port, key=lambda port: (order[spans[port][0]], spans[port][1])):
        edge, low, high = spans[port]
        if port in SINGLE_PINS:
            continue
        mixed = [other for other, (other_edge, other_low, other_high) in spans.items()
                 if other != port and other_edge == edge and other_low < high and other_high > low
                 and other not in SINGLE_PINS]
        layers = sorted({pins[name]["layer"] for name in by_port[port]})
        rows.append([f"``{port}``", edge, ", ".join(layers), str(len(by_port[port])), f"{low:.3f} to {high:.3f}",
                     ", ".join(f"``{other}``" for other in sorted(mixed)) or "none"])
    return rows


def single_rows(pins, die):
    rows = []
    for name in SINGLE_PINS:
        if name in pins:
            pin = pins[name]
            rows.append([f"``{name}``", pin["direction"].lower(), edge_of(pin, die), pin["layer"],
                         f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
    return rows


def facing_rows(pins):
    # A signal of one cluster's E port meets the W port of its east
    # neighbour, and N meets S of the cluster above, with tx facing rx.
    rows = []
    for near, far, axis in (("mesh_e0", "mesh_w0", "y"), ("mesh_e1", "mesh_w1", "y"),
                            ("mesh_n0", "mesh_s0", "x"), ("mesh_n1", "mesh_s1", "x"),
                            ("mesh_n2", "mesh_s2", "x"), ("mesh_n3", "mesh_s3", "x")):
        offsets = []
        for name, pin in pins.items():
            if not name.startswith(near + "_"):
                continue
            signal = name[len(near) + 1:]
            base = re.sub(r"\[\d+\]$", "", signal)
            other = f"{far}_{FACING[base]}{signal[len(base):]}"
            if other not in pins:
                raise SystemExit(f"pin-tables FAIL: {name} has no facing pin {other}")
            offsets.append(pins[other][axis] - pin[axis])
        aligned = sum(1 for offset in offsets if abs(offset) < 0.0005)
        rows.append([f"``{near}`` to ``{far}``", axis, str(len(offsets)), str(aligned),
                     f"{min(offsets):+.3f} to {max(offsets):+.3f}"])
    return rows


def splice(document, marker, text):
    begin = f".. begin generated {marker}"
    end = f".. end generated {marker}"
    content = Path(document).read_text()
    first, found, rest = content.partition(begin)
    _, found_end, last = rest.partition(end)
    if not found or not found_end:
        raise SystemExit(f"pin-tables FAIL: {document} has no '{begin}' and '{end}' markers")
    Path(document).write_text(f"{first}{begin}\n\n{text}\n\n{end}{last}")


def main():
    parser = argparse.ArgumentParser(description="Pin tables of the cluster by edge")
    parser.add_argument("--def", dest="deff", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--csv", required=True, help="every pin in order along its edge")
    parser.add_argument("--into", help="document to receive the tables between its markers")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.deff)

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
        order = defaultdict(int)
        edges = {name: edge_of(pin, die) for name, pin in pins.items()}
        for name in sorted(pins, key=lambda name: (edges[name], along(pins[name], edges[name]))):
            edge = edges[name]
            pin = pins[name]
            writer.writerow([edge, order[edge], name, pin["direction"].lower(), pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
            order[edge] += 1

    digest = hashlib.sha256(Path(arguments.deff).read_bytes()).hexdigest()[:8]
    note = (f"Generated by ``make pin-tables`` (``flow/scripts/pin_table.py``) from "
            f"``{Path(arguments.deff).name}`` (sha256 {digest}), die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. "
            f"Positions are pin centres in um from the die's lower left corner, along the edge "
            f"(x on the north and south edges, y on the east and west edges). Do not edit by hand.")
    tables = [
        note,
        rst_table("Pins by edge", ["edge", "pins", "layers", "span (um)", "closest pitch (um)",
                                   "ports by first pin"], edge_rows(pins, die)),
        rst_table("Link and bus ports", ["port", "edge", "layer", "pins", "span (um)", "shares the span with"],
                  port_rows(pins, die)),
        rst_table("Single pins", ["pin", "direction", "edge", "layer", "x (um)", "y (um)"], single_rows(pins, die)),
        rst_table("Facing pins of neighbouring clusters", ["pair", "axis", "signals", "aligned",
                                                           "offset of the far pin (um)"], facing_rows(pins)),
    ]
    text = "\n\n".join(tables)
    Path(arguments.out).write_text(text + "\n")
    if arguments.into:
        splice(arguments.into, "pin-tables", text)
    print(text)


if __name__ == "__main__":
    sys.exit(main())
