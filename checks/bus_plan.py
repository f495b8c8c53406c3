#!/usr/bin/env python3
# Bus plan of zrtr_cluster, measured on the routed DEF and the flat timing sessions

import argparse
import gzip
import hashlib
import heapq
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ROUTERS = [(row, column) for row in (0, 1) for column in range(4)]
LINK_OUTPUTS = ("tx_valid", "tx_data", "rx_credit_valid", "rx_credit_tag")
LINK_INPUTS = ("rx_valid", "rx_data", "tx_credit_valid", "tx_credit_tag")
CFG_INPUTS = ("cfg_valid", "cfg_write", "cfg_address", "cfg_write_data", "cfg_enable")
CFG_OUTPUTS = ("cfg_response_valid", "cfg_response_error", "cfg_read_data", "cfg_empty",
               "cfg_error", "cfg_depth_error")

REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
CELL_OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}


def router(row, column):
    return f"u_router_r{row}c{column}"


def router_pins(routers, prefixes):
    return [f"{router(*place)}/{prefix}*" for place in routers for prefix in prefixes]


def ports(names, signals):
    return [f"{name}_{signal}*" for name in names for signal in signals]


# Each group's budget_ps is the time that the router port budgets leave to
# the top's wire on that path, and it bounds the delay a run may add.

def link_groups():
    top_routers = [(0, column) for column in range(4)]
    bottom_routers = [(1, column) for column in range(4)]
    row_links = [(row, column) for row in (0, 1) for column in range(3)]
    core_top = [f"core{k}" for k in range(4)]
    core_bottom = [f"core{k}" for k in range(4, 8)]
    mesh_north = [f"mesh_n{k}" for k in range(4)]
    mesh_south = [f"mesh_s{k}" for k in range(4)]
    mesh_sides = ["mesh_w0", "mesh_w1", "mesh_e0", "mesh_e1"]
    side_routers = [(0, 0), (1, 0), (0, 3), (1, 3)]
    side_prefixes = {(0, 0): "w", (1, 0): "w", (0, 3): "e", (1, 3): "e"}
    return [
        {
            "name": "core_top",
            "title": "top-row core ports",
            "signals": "``core0`` to ``core3``",
            "from_to": "south edge pins to core of ``r0c0`` to ``r0c3``, across row 1",
            "budget_ps": 170,
            "sources": ports(core_top, LINK_INPUTS)
            + router_pins(top_routers, [f"core_{s}" for s in LINK_OUTPUTS]),
            "through": router_pins(top_routers, ["core_*"]),
        },
        {
            "name": "core_bottom",
            "title": "bottom-row core ports",
            "signals": "``core4`` to ``core7``",
            "from_to": "south edge pins to core of ``r1c0`` to ``r1c3``",
            "budget_ps": 170,
            "sources": ports(core_bottom, LINK_INPUTS)
            + router_pins(bottom_routers, [f"core_{s}" for s in LINK_OUTPUTS]),
            "through": router_pins(bottom_routers, ["core_*"]),
        },
        {
            "name": "mesh_north",
            "title": "north mesh links",
            "signals": "``mesh_n0`` to ``mesh_n3``",
            "from_to": "north edge pins to N of ``r0c0`` to ``r0c3``",
            "budget_ps": 30,
            "sources": ports(mesh_north, LINK_INPUTS)
            + router_pins(top_routers, [f"n_{s}" for s in LINK_OUTPUTS]),
            "through": router_pins(top_routers, ["n_*"]),
        },
        {
            "name": "mesh_south",
            "title": "south mesh links",
            "signals": "``mesh_s0`` to ``mesh_s3``",
            "from_to": "S of ``r1c0`` to ``r1c3`` to south edge pins",
            "budget_ps": 30,
            "sources": ports(mesh_south, LINK_INPUTS)
            + router_pins(bottom_routers, [f"s_{s}" for s in LINK_OUTPUTS]),
            "through": router_pins(bottom_routers, ["s_*"]),
        },
        {
            "name": "mesh_sides",
            "title": "east and west mesh links",
            "signals": "``mesh_w0``, ``mesh_w1``, ``mesh_e0``, ``mesh_e1``",
            "from_to": "side strip pins to W of column 0 and E of column 3",
            "budget_ps": 200,
            "sources": ports(mesh_sides, LINK_INPUTS)
            + [f"{router(*place)}/{side_prefixes[place]}_{s}*" for place in side_routers for s in LINK_OUTPUTS],
            "through": [f"{router(*place)}/{side_prefixes[place]}_*" for place in side_routers],
        },
        {
            "name": "row_links",
            "title": "links along the rows",
            "signals": "six E to W links",
            "from_to": "E of ``r<row>c<k>`` to W of ``r<row>c<k+1>``",
            "budget_ps": 170,
            "sources": router_pins(row_links, [f"e_{s}" for s in LINK_OUTPUTS])
            + router_pins([(row, column + 1) for row, column in row_links], [f"w_{s}" for s in LINK_OUTPUTS]),
            "through": router_pins(row_links, [f"e_{s}" for s in LINK_OUTPUTS])
            + router_pins([(row, column + 1) for row, column in row_links], [f"w_{s}" for s in LINK_OUTPUTS]),
        },
        {
            "name": "column_links",
            "title": "links between the rows",
            "signals": "four S to N links",
            "from_to": "S of ``r0c<k>`` to N of ``r1c<k>``",
            "budget_ps": 330,
            "sources": router_pins(top_routers, [f"s_{s}" for s in LINK_OUTPUTS])
            + router_pins(bottom_routers, [f"n_{s}" for s in LINK_OUTPUTS]),
            "through": router_pins(top_routers, [f"s_{s}" for s in LINK_OUTPUTS])
            + router_pins(bottom_routers, [f"n_{s}" for s in LINK_OUTPUTS]),
        },
    ]


def control_groups():
    return [
        {
            "name": "cfg_requests",
            "title": "configuration requests",
            "signals": "``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_write_data``, ``cfg_enable``",
            "from_to": "last request stage of the configuration pipeline to ``cfg_`` inputs of all routers",
            "budget_ps": 500,
            "stages": 3,
            "sinks": router_pins(ROUTERS, CFG_INPUTS),
            "through": router_pins(ROUTERS, CFG_INPUTS),
        },
        {
            "name": "cfg_responses",
            "title": "configuration responses",
            "signals": "``cfg_response_*``, ``cfg_read_data``, ``cfg_empty``, ``cfg_error``, ``cfg_depth_error``",
            "from_to": "``cfg_`` outputs of all routers to the first response stage",
            "budget_ps": 500,
            "stages": 3,
            "through_logic": True,
            "sources": router_pins(ROUTERS, CFG_OUTPUTS),
            "through": router_pins(ROUTERS, CFG_OUTPUTS),
        },
        {
            "name": "reset",
            "title": "core reset",
            "signals": "``rst_n`` of the routers",
            "from_to": "last stage of the reset pipeline to ``rst_n`` of all routers",
            "budget_ps": 500,
            "stages": 3,
            "sinks": router_pins(ROUTERS, ["rst_n"]),
            "through": router_pins(ROUTERS, ["rst_n"]),
        },
        {
            "name": "scan_chains",
            "title": "router scan chains",
            "signals": "``scan_in[15:0]``, ``scan_out[15:0]``",
            "from_to": "west edge pins to ``scan_in`` and from ``scan_out`` of all routers",
            "mode": "shift",
            "budget_ps": 5000,
            "sources": [f"scan_in[{chain}]" for chain in range(16)] + router_pins(ROUTERS, ["scan_out"]),
            "sink_filter": router_pins(ROUTERS, ["scan_in"]) + ["scan_out[*]"],
            "through": router_pins(ROUTERS, ["scan_in", "scan_out"]),
        },
        {
            "name": "scan_enable",
            "title": "scan enable",
            "signals": "``scan_en``",
            "from_to": "west edge pin to ``scan_en`` of all routers",
            "mode": "shift",
            "budget_ps": 5000,
            "sources": ["scan_en"],
            "sink_filter": router_pins(ROUTERS, ["scan_en"]),
            "enable_pins": router_pins(ROUTERS, ["scan_en"]),
        },
        {
            "name": "clock",
            "title": "core clock",
            "signals": "``clk``",
            "from_to": "west edge pin to ``clk`` of all routers",
            "slew_ps": 60,
            "sources": ["clk"],
            "sink_filter": router_pins(ROUTERS, ["clk"]),
            "clock_pins": router_pins(ROUTERS, ["clk"]),
        },
    ]


def glob_match(patterns, name):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


# DEF reader: components, pins, and each net's connections and routed wire

class Layout:
    def __init__(self, path):
        self.masters = {}
        self.places = {}
        self.port_directions = {}
        self.port_places = {}
        self.connections = {}
        self.net_of = {}
        self.wires = {}
        self.vias = {}
        self.dbu = 1000
        self.read(path)

    def read(self, path):
        section = None
        buffer = []
        with open(path) as lines:
            for line in lines:
                stripped = line.strip()
                if section is None:
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                    if match:
                        self.dbu = int(match.group(1))
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if stripped.startswith(name + " "):
                            section = name
                    continue
                if stripped.startswith("END "):
                    section = None
                    buffer = []
                    continue
                buffer.append(stripped)
                if stripped.endswith(";"):
                    statement = " ".join(buffer)
                    buffer = []
                    if section == "COMPONENTS":
                        self.add_component(statement)
                    elif section == "PINS":
                        self.add_pin(statement)
                    else:
                        self.add_net(statement)

    def add_component(self, statement):
        words = statement.split()
        name, master = words[1], words[2]
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            return
        self.masters[name] = master
        match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            self.places[name] = (int(match.group(1)) / self.dbu, int(match.group(2)) / self.dbu)

    def add_pin(self, statement):
        words = statement.split()
        name = words[1]
        match = re.search(r"\+ DIRECTION (\w+)", statement)
        if match:
            self.port_directions[name] = match.group(1)
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            self.port_places[name] = (int(match.group(1)) / self.dbu, int(match.group(2)) / self.dbu)

    def add_net(self, statement):
        words = statement.split()
        name = words[1]
        head, _, routing = statement.partition("+ ROUTED")
        terminals = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0]):
            terminal = ("PIN", pin) if instance == "PIN" else (instance, pin)
            terminals.append(terminal)
            self.net_of[terminal] = name
        self.connections[name] = terminals
        self.wires[name], self.vias[name] = self.segments(routing) if routing else ([], [])

    def segments(self, routing):
        # Each ROUTED or NEW statement is a layer followed by points; a point
        # with '*' repeats the previous coordinate, and a lone point is a via.
        segments = []
        vias = []
        for part in re.split(r"\bNEW\b", routing):
            words = part.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                segments.append((layer, x0 / self.dbu, y0 / self.dbu, x1 / self.dbu, y1 / self.dbu))
            if len(points) == 1 and "RECT" not in part:
                vias.append((points[0][0] / self.dbu, points[0][1] / self.dbu))
        return segments, vias

    def run(self, net, start):
        # Longest path along the routed tree from the node nearest the driver
        # to any end of the tree, so a fan-out net counts its longest branch.
        # Segments are split where another wire of the layer ends on them.
        segments = self.wires.get(net, [])
        if not segments:
            return 0.0
        points = defaultdict(set)
        for layer, x0, y0, x1, y1 in segments:
            points[layer].update({(x0, y0), (x1, y1)})
        edges = defaultdict(list)
        for layer, x0, y0, x1, y1 in segments:
            inside = sorted(point for point in points[layer]
                            if min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1)
                            and (point[0] in (x0, x1) if x0 == x1 else point[1] in (y0, y1)))
            for a, b in zip(inside, inside[1:]):
                length = abs(b[0] - a[0]) + abs(b[1] - a[1])
                edges[(layer, a)].append(((layer, b), length))
                edges[(layer, b)].append(((layer, a), length))
        for x, y in self.vias.get(net, []):
            stack = [(layer, (x, y)) for layer in points if (x, y) in points[layer]]
            for a, b in zip(stack, stack[1:]):
                edges[a].append((b, 0.0))
                edges[b].append((a, 0.0))
        nodes = list(edges)
        origin = min(nodes, key=lambda node: abs(node[1][0] - start[0]) + abs(node[1][1] - start[1]))
        distance = {origin: 0.0}
        queue = [(0.0, origin)]
        while queue:
            reached, node = heapq.heappop(queue)
            if reached > distance[node]:
                continue
            for neighbour, length in edges[node]:
                if reached + length < distance.get(neighbour, float("inf")):
                    distance[neighbour] = reached + length
                    heapq.heappush(queue, (reached + length, neighbour))
        return max(distance.values())

    def length(self, net):
        return sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in self.wires.get(net, []))

    def is_repeater(self, instance):
        return bool(REPEATER.match(self.masters.get(instance, "")))

    def is_driver(self, terminal, router_directions):
        instance, pin = terminal
        if instance == "PIN":
            return self.port_directions.get(pin) == "INPUT"
        if self.masters.get(instance) == "zrtr_router":
            return router_directions.get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT"
        return pin in CELL_OUTPUTS

    def name(self, terminal):
        instance, pin = terminal
        return pin if instance == "PIN" else f"{instance}/{pin}"


def read_router_pins(lef_path):
    # Direction of each pin by its bus name, the centre of each pin's first
    # shape, and the outline
    directions = {}
    centres = {}
    size = None
    pin = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and pin:
            directions[re.sub(r"\[\d+\]$", "", pin)] = words[1]
        elif words[:1] == ["RECT"] and pin and pin not in centres:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            centres[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
    if size is None:
        raise SystemExit(f"bus-plan FAIL: no SIZE in {lef_path}")
    return directions, centres, size


# Tracing through repeaters

class Tracer:
    def __init__(self, layout, router_pins):
        self.layout = layout
        self.router_directions, self.router_centres, self.router_size = router_pins

    def place(self, terminal):
        instance, pin = terminal
        if instance == "PIN":
            return self.layout.port_places[pin]
        x, y = self.layout.places[instance]
        if self.layout.masters.get(instance) == "zrtr_router":
            offset_x, offset_y = self.router_centres[pin]
            return (x + offset_x, y + offset_y)
        return (x, y)

    def terminals_matching(self, patterns):
        found = []
        for terminal in self.layout.net_of:
            if glob_match(patterns, self.layout.name(terminal)):
                found.append(terminal)
        return sorted(found)

    def driver(self, net):
        for terminal in self.layout.connections[net]:
            if self.layout.is_driver(terminal, self.router_directions):
                return terminal
        return None

    def source_of(self, sink):
        net = self.layout.net_of[sink]
        terminal = self.driver(net)
        while terminal and terminal[0] != "PIN" and self.layout.is_repeater(terminal[0]):
            net = self.layout.net_of[(terminal[0], "A")]
            terminal = self.driver(net)
        return terminal

    def is_flop(self, instance):
        return self.layout.masters.get(instance, "").startswith(("SDF", "DFF"))

    def output_of(self, instance):
        for pin in CELL_OUTPUTS:
            if (instance, pin) in self.layout.net_of:
                return (instance, pin)
        return None

    def paths(self, source, through_logic=False):
        # Every path from the source through repeaters to a non-repeater load,
        # as (sink, nets, repeaters); with through_logic, gates are passed too
        # and the path ends at a register, a router or a port.
        found = []
        stack = [(source, [], [])]
        while stack:
            terminal, nets, repeaters = stack.pop()
            net = self.layout.net_of.get(terminal)
            if net is None:
                continue
            for load in self.layout.connections[net]:
                if load == terminal or self.layout.is_driver(load, self.router_directions):
                    continue
                instance = load[0]
                if instance != "PIN" and self.layout.is_repeater(instance):
                    stack.append(((instance, "Y"), nets + [net], repeaters + [instance]))
                elif (through_logic and instance != "PIN" and not self.is_flop(instance)
                      and self.layout.masters.get(instance) != "zrtr_router" and self.output_of(instance)):
                    stack.append((self.output_of(instance), nets + [net], repeaters))
                else:
                    found.append((load, nets + [net], repeaters))
        return found


def measure_group(group, tracer):
    layout = tracer.layout
    if "sources" in group:
        sources = tracer.terminals_matching(group["sources"])
    else:
        sinks = tracer.terminals_matching(group["sinks"])
        sources = sorted({tracer.source_of(sink) for sink in sinks} - {None})
    sink_filter = group.get("sink_filter", group.get("sinks"))

    tied = [source for source in sources if layout.masters.get(source[0], "").startswith("TIE")]
    sources = [source for source in sources if source not in tied]
    routers = [(name, layout.places[name]) for name, master in layout.masters.items() if master == "zrtr_router"]
    lengths, repeater_counts, stations = [], [], set()
    repeater_masters = defaultdict(int)
    group_nets = set()
    longest = (0.0, "")
    for source in sources:
        for sink, nets, repeaters in tracer.paths(source, group.get("through_logic", False)):
            if sink_filter and not glob_match(sink_filter, layout.name(sink)):
                continue
            if sink[0] != "PIN" and layout.masters.get(sink[0], "").startswith(("SDF", "DFF")):
                stations.add(sink[0])
            if source[0] != "PIN" and layout.masters.get(source[0], "").startswith(("SDF", "DFF")):
                stations.add(source[0])
            lengths.append(sum(layout.length(net) for net in nets))
            repeater_counts.append(len(repeaters))
            for instance in repeaters:
                repeater_masters[layout.masters[instance]] += 1
            group_nets.update(nets)

    for net in group_nets:
        driver = tracer.driver(net)
        run = layout.run(net, tracer.place(driver)) if driver else layout.length(net)
        if run > longest[0]:
            longest = (run, net)

    layer_length = defaultdict(float)
    over_routers = 0.0
    for net in group_nets:
        for layer, x0, y0, x1, y1 in layout.wires[net]:
            run = abs(x1 - x0) + abs(y1 - y0)
            layer_length[layer] += run
            over_routers += run * covered_fraction((x0, y0, x1, y1), routers, tracer.router_size)
    total = sum(layer_length.values())
    longest_layers = defaultdict(float)
    for layer, x0, y0, x1, y1 in layout.wires.get(longest[1], []):
        longest_layers[layer] += abs(x1 - x0) + abs(y1 - y0)

    return {
        "name": group["name"],
        "sources": len(sources),
        "tied": len(tied),
        "paths": len(lengths),
        "length": [min(lengths, default=0.0), max(lengths, default=0.0)],
        "repeaters": [min(repeater_counts, default=0), max(repeater_counts, default=0)],
        "longest_run": longest[0],
        "longest_net": longest[1],
        "longest_layer": max(longest_layers, key=longest_layers.get) if longest_layers else "",
        "layers": {layer: length / total for layer, length in sorted(layer_length.items())} if total else {},
        "over_routers": over_routers / total if total else 0.0,
        "repeater_master": max(repeater_masters, key=repeater_masters.get) if repeater_masters else "",
        "stations": sorted(stations),
        "station_places": [layout.places[name] for name in sorted(stations)],
    }


def covered_fraction(segment, routers, size):
    x0, y0, x1, y1 = segment
    run = abs(x1 - x0) + abs(y1 - y0)
    if run == 0:
        return 0.0
    covered = 0.0
    for _, (rx, ry) in routers:
        if y0 == y1 and ry <= y0 <= ry + size[1]:
            covered += max(0.0, min(max(x0, x1), rx + size[0]) - max(min(x0, x1), rx))
        elif x0 == x1 and rx <= x0 <= rx + size[0]:
            covered += max(0.0, min(max(y0, y1), ry + size[1]) - max(min(y0, y1), ry))
    return covered / run


# Longest unrepeated run from the kit's wire RC and a repeater's drive

def read_layer_rc(path):
    rc = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", Path(path).read_text()):
        rc[layer] = (float(resistance), float(capacitance))
    return rc


def read_cell_tables(liberty_paths, cell, output_pin="Y", input_pin="A"):
    for path in liberty_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        body = text[start:text.find("\n  cell (", start + 1)]
        capacitance = float(re.search(
            rf"pin \({input_pin}\) \{{.*?\bcapacitance : ([\d.]+);", body, re.S).group(1))
        pin_body = body[body.find(f"pin ({output_pin})"):]
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            match = re.search(rf"{kind} \(\w+\) \{{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                              r"\s*values \(([^;]+)\);", pin_body)
            slews = [float(value) for value in match.group(1).split(",")]
            loads = [float(value) for value in match.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
            tables[kind] = (slews, loads, rows)
        return capacitance, tables
    raise SystemExit(f"bus-plan FAIL: cell {cell} is in none of the Liberty files")


def table_value(table, slew, load):
    slews, loads, rows = table
    row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - slew))]
    for index in range(len(loads) - 1):
        if load <= loads[index + 1] or index == len(loads) - 2:
            low, high = loads[index], loads[index + 1]
            return row[index] + (row[index + 1] - row[index]) * (load - low) / (high - low)


def unrepeated_limit(resistance, capacitance, input_capacitance, tables, slew_limit, budget, input_slew=40.0):
    # Far-end slew adds the driver's own transition at the full load to the
    # distributed wire's 2.2 RC, and the budget holds the delay that the wire
    # adds to the driver's own (its load and 0.69 RC).
    def run(length):
        load = capacitance * length + input_capacitance
        wire_tau = resistance * length * (capacitance * length / 2 + input_capacitance)
        cell_delay = max(table_value(tables[kind], input_slew, load) for kind in ("cell_rise", "cell_fall"))
        cell_slew = max(table_value(tables[kind], input_slew, load) for kind in ("rise_transition", "fall_transition"))
        return cell_delay + 0.69 * wire_tau, math.hypot(cell_slew, 2.2 * wire_tau)

    unloaded, _ = run(0.0)
    low, high = 0.0, 2000.0
    for _ in range(60):
        middle = (low + high) / 2
        delay, slew = run(middle)
        if slew <= slew_limit and (budget is None or delay - unloaded <= budget):
            low = middle
        else:
            high = middle
    return low, run(low)


# Flat timing results

def read_slack(paths):
    slack = defaultdict(dict)
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split("\t")
            if len(words) >= 3 and words[0] != "group":
                slack[words[0]][words[1]] = words[2:]
    return slack


# Output

def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def layer_text(layers):
    shown = [f"{layer} {share * 100:.0f}%" for layer, share in sorted(layers.items(), key=lambda item: -item[1])
             if share >= 0.05]
    return ", ".join(shown) or "none"


def range_text(values, digits=0):
    low, high = values
    if round(low, digits) == round(high, digits):
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def slack_text(entry):
    if not entry or entry[0] == "none":
        return "not timed"
    return f"{float(entry[0]):+.1f}"


def splice(document, marker, text):
    begin = f".. begin generated {marker}"
    end = f".. end generated {marker}"
    content = Path(document).read_text()
    first, found, rest = content.partition(begin)
    _, found_end, last = rest.partition(end)
    if not found or not found_end:
        raise SystemExit(f"bus-plan FAIL: {document} has no '{begin}' and '{end}' markers")
    Path(document).write_text(f"{first}{begin}\n\n{text}\n\n{end}{last}")


def command_trace(arguments):
    layout = Layout(arguments.deff)
    tracer = Tracer(layout, read_router_pins(arguments.router_lef))
    groups = link_groups() + control_groups()
    measured = [measure_group(group, tracer) for group in groups]
    for group, figures in zip(groups, measured):
        if not figures["paths"]:
            raise SystemExit(f"bus-plan FAIL: group {group['name']} traced no path")
        if figures["stations"] and not group.get("stages"):
            raise SystemExit(f"bus-plan FAIL: group {group['name']} meets registers on its way, "
                             f"{', '.join(figures['stations'][:4])}")
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256(Path(arguments.deff).read_bytes()).hexdigest()
    (output / "trace.json").write_text(json.dumps({"def": arguments.deff, "sha256": digest, "groups": measured},
                                                  indent=1))

    # Groups for the flat session: name, mode, kind, pin patterns
    lines = []
    for group in groups:
        mode = group.get("mode", "func")
        if "clock_pins" in group:
            lines.append(f"{group['name']}\t{mode}\tclock\t{' '.join(group['clock_pins'])}")
        elif "enable_pins" in group:
            lines.append(f"{group['name']}\t{mode}\tenable\t{' '.join(group['enable_pins'])}")
        else:
            lines.append(f"{group['name']}\t{mode}\tdata\t{' '.join(group['through'])}")
    (output / "groups.txt").write_text("\n".join(lines) + "\n")
    for figures in measured:
        print(f"{figures['name']}: {figures['paths']} paths, {range_text(figures['length'])} um, "
              f"{range_text(figures['repeaters'])} repeaters, longest run {figures['longest_run']:.1f} um")


def command_table(arguments):
    trace = json.loads(Path(arguments.trace).read_text())
    measured = {figures["name"]: figures for figures in trace["groups"]}
    slack = read_slack(arguments.slack)
    layer_rc = read_layer_rc(arguments.layer_rc)
    slew_limit = arguments.slew_limit
    cells = {}

    rows = []
    for group in link_groups() + control_groups():
        figures = measured[group["name"]]
        layer = figures["longest_layer"] or "M4"
        resistance, capacitance = layer_rc[layer]
        repeater = figures["repeater_master"] or arguments.repeater
        if repeater not in cells:
            cells[repeater] = read_cell_tables(arguments.liberty, repeater)
        input_capacitance, tables = cells[repeater]
        limit, _ = unrepeated_limit(resistance, capacitance, input_capacitance, tables,
                                    group.get("slew_ps", slew_limit), group.get("budget_ps"))
        timing = slack.get(group["name"], {})
        needed = ("arrival_ss", "arrival_ff") if "clock_pins" in group else ("setup", "hold")
        missing = [check for check in needed if check not in timing]
        if missing:
            raise SystemExit(f"bus-plan FAIL: no {' or '.join(missing)} result for group {group['name']}")
        if "clock_pins" in group:
            setup = timing.get("arrival_ss")
            hold = timing.get("arrival_ff")
            setup_text = f"arrival {range_text([float(value) for value in setup[:2]])}" if setup else "not timed"
            hold_text = f"arrival {range_text([float(value) for value in hold[:2]])}" if hold else "not timed"
            setup_text += f", slew {float(timing['slew_ss'][0]):.0f}" if "slew_ss" in timing else ""
            hold_text += f", slew {float(timing['slew_ff'][0]):.0f}" if "slew_ff" in timing else ""
        else:
            setup_text = slack_text(timing.get("setup"))
            hold_text = slack_text(timing.get("hold"))
        if "enable_pins" in group:
            setup_text += f", slew {float(timing['slew_ss'][0]):.0f}" if "slew_ss" in timing else ""
            hold_text += f", slew {float(timing['slew_ff'][0]):.0f}" if "slew_ff" in timing else ""
        mode = group.get("mode", "func")
        if mode != "func":
            setup_text += f" ({mode})"
            hold_text += f" ({mode})"
        signals = f"{group['signals']} ({figures['sources']}"
        signals += f", {figures['tied']} tied)" if figures["tied"] else ")"
        if group.get("stages"):
            xs = [x for x, _ in figures["station_places"]]
            ys = [y for _, y in figures["station_places"]]
            stations = (f"{group['stages']} stages, the one at the routers placed at "
                        f"x {range_text([min(xs), max(xs)])}, y {range_text([min(ys), max(ys)])}")
        else:
            stations = "none"
        rows.append([
            group["title"],
            signals,
            group["from_to"],
            range_text(figures["length"]),
            layer_text(figures["layers"]),
            stations,
            range_text(figures["repeaters"]),
            f"{figures['longest_run']:.0f} on {layer}, {limit:.0f} allowed with ``{repeater.split('_')[0]}``",
            f"{figures['over_routers'] * 100:.0f}%",
            setup_text,
            hold_text,
        ])

    header = ["bus group", "signals (drivers)", "from and to", "wire per path (um)", "layers", "stations",
              "repeaters per path", "longest run (um)", "over routers", "setup SS (ps)", "hold FF (ps)"]
    note = (f"Generated by ``make bus-plan`` (``checks/bus_plan.py`` and ``checks/bus_plan.tcl``) "
            f"from ``{Path(trace['def']).name}`` (sha256 {trace['sha256'][:8]}) and the flat sessions "
            f"``{' '.join(Path(path).stem for path in arguments.slack)}``. "
            f"Do not edit by hand.")
    text = note + "\n\n" + rst_table("Bus groups of the routed cluster", header, rows)
    Path(arguments.out).write_text(text + "\n")
    if arguments.into:
        splice(arguments.into, "bus-plan", text)
    print(text)


def main():
    parser = argparse.ArgumentParser(description="Bus plan of the cluster")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--def", dest="deff", required=True)
    trace.add_argument("--router-lef", required=True)
    trace.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--trace", required=True)
    table.add_argument("--slack", nargs="+", required=True)
    table.add_argument("--layer-rc", required=True)
    table.add_argument("--liberty", nargs="+", required=True)
    table.add_argument("--repeater", default="BUFx4_ASAP7_75t_R")
    table.add_argument("--slew-limit", type=float, default=320.0)
    table.add_argument("--out", required=True)
    table.add_argument("--into")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        command_trace(arguments)
    else:
        command_table(arguments)


if __name__ == "__main__":
    sys.exit(main())
