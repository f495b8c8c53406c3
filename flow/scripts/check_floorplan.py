#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

TARGETS = {
    "router": {
        "utilization": 0.54,
        "utilization_tolerance": 0.015,
        "max_routing_layer": "M5",
        "max_supply_layer": "M5",
        "chains": {0: "clk", 1: "clk"},
    },
    "cluster": {
        "utilization": None,
        "max_routing_layer": "M7",
        "max_supply_layer": "M9",
        "chains": {16: "clk", 17: "apb_pclk"},
    },
}

UPRIGHT = {"N", "FN"}
DEF_ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                   "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
FLOP = re.compile(r"^(S?DFF|SDF)")
ASYNC_FLOP = re.compile(r"^DFFASR")
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro, the sites and the
    layers in order, from the LEF files."""
    macros, layers, sites = {}, [], {}
    for path in paths:
        macro = pin = site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "MACRO":
                    macro = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                    macros[words[1]] = macro
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro is not None and pin is None and words[0] == "END" and len(words) > 1:
                    if macros.get(words[1]) is macro:
                        macro = None
    return macros, layers, sites


def statements(lines):
    """Yield the statements of a DEF section, each joined up to its semicolon."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special_layers": set()}
    section, body = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((words[2], x, y, count, step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section, body = words[0], []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", statement)
            name, master, rest = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
            design["components"][name] = {
                "master": master,
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None,
                "halo": tuple(int(value) for value in halo.groups()) if halo else None,
            }
        elif section == "PINS":
            name = statement.split()[1]
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            layer = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            design["pins"][name] = {
                "net": net.group(1) if net else name,
                "direction": direction.group(1) if direction else "",
                "layers": layer,
                "special": "+ SPECIAL" in statement,
                "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            }
        elif section == "NETS":
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        elif section == "BLOCKAGES":
            if "PLACEMENT" in statement:
                numbers = [int(word) for word in re.findall(r"-?\d+", statement.split("RECT")[1])]
                design["blockages"].append(tuple(numbers[:4]))


def plain(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS " if passed else "FAIL ") + message)
        if not passed:
            self.failures += 1


def instance_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * 1000),
            component["y"] + round(height * 1000))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def row_box(row, sites):
    site, x, y, count, step = row
    return (x, y, x + count * step, y + round(sites[site][1] * 1000))


def check_macros(checker, design, macros, sites):
    blocks = {name: component for name, component in design["components"].items()
              if macros[component["master"]]["class"].startswith("BLOCK")}
    checker.check(len(blocks) > 0, f"{len(blocks)} macros found")
    boxes = {}
    for name, component in sorted(blocks.items()):
        orientation = DEF_ORIENTATION.get(component["orient"], component["orient"])
        checker.check(component["orient"] in UPRIGHT,
                      f"macro {plain(name)} is upright (R0 or MY): {orientation}")
        checker.check(component["status"] in ("FIXED", "FIRM"),
                      f"macro {plain(name)} is fixed: {component['status']}")
        box = instance_box(component, macros)
        boxes[name] = box
        checker.check(covers(design["die"], box), f"macro {plain(name)} lies inside the die")
        halo = component["halo"]
        checker.check(halo is not None and min(halo) > 0,
                      f"macro {plain(name)} has a halo: {halo}")
        if halo:
            keep_out = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
            blocked = any(covers(blockage, (max(keep_out[0], design["die"][0]), max(keep_out[1], design["die"][1]),
                                            min(keep_out[2], design["die"][2]), min(keep_out[3], design["die"][3])))
                          for blockage in design["blockages"])
            checker.check(blocked, f"macro {plain(name)} has a placement blockage over its halo")
            rows_inside = [row for row in design["rows"] if overlaps(keep_out, row_box(row, sites))]
            checker.check(not rows_inside, f"macro {plain(name)} has no rows inside its halo")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            checker.check(not overlaps(boxes[first], boxes[second]),
                          f"macros {plain(first)} and {plain(second)} do not overlap")


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(checker, design, settings):
    groups = {side: tcl_words(settings[f"pins_{side}"]) for side in ("north", "south", "east", "west")
              if f"pins_{side}" in settings}
    allowed_layers = {settings.get("pin_layer_horizontal"), settings.get("pin_layer_vertical")}
    wrong_side, wrong_layer, unplaced, unmatched = [], [], [], []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        bare = plain(name)
        sides = [side for side, patterns in groups.items()
                 if any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)]
        if not sides:
            unmatched.append(bare)
            continue
        if pin["location"] is None:
            unplaced.append(bare)
            continue
        if pin_side(pin["location"], design["die"]) != sides[0]:
            wrong_side.append(f"{bare} on {pin_side(pin['location'], design['die'])}, wanted {sides[0]}")
        if not set(pin["layers"]) <= allowed_layers:
            wrong_layer.append(f"{bare} on {pin['layers']}")
    checker.check(not unmatched, f"every signal port belongs to a side group {unmatched[:5]}")
    checker.check(not unplaced, f"every signal pin is placed {unplaced[:5]}")
    checker.check(not wrong_side, f"every pin on its group's side {wrong_side[:5]}")
    checker.check(not wrong_layer, f"every pin on {sorted(allowed_layers)} {wrong_layer[:5]}")


def check_utilization(checker, design, macros, sites, target, tolerance):
    """Cells as synthesized (scan flops at the size of their plain twins) and
    macros, over the core, with taps and end caps left out."""
    boxes = [row_box(row, sites) for row in design["rows"]]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    for component in design["components"].values():
        if macros[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None:
            box = instance_box(component, macros)
            core = (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / 1e6
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if "WELLTAP" in macros[master]["class"] or "ENDCAP" in macros[master]["class"]:
            continue
        twin = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", master)
        width, height = macros.get(twin, macros[master])["size"]
        area += width * height
    utilization = area / core_area
    checker.check(abs(utilization - target) <= tolerance,
                  f"utilization {utilization:.3f} of a {core_area:.0f} um2 core, target {target}")


def build_connectivity(design):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    for name, pin in design["pins"].items():
        if not pin["special"]:
            pin_net[("PIN", name)] = pin["net"]
    return pin_net


def driver_of(net, design, macros):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return inst, pin
        elif macros[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
            return inst, pin
    return None


def source_port(net, design, macros, pin_net):
    """Port that drives a net, back through buffers, inverters and clock gates."""
    for _ in range(64):
        driver = driver_of(net, design, macros)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        inputs = [key for key, value in PASS_THROUGH.items() if value == pin]
        nets = [pin_net.get((inst, name)) for name in inputs if (inst, name) in pin_net]
        if not nets:
            return None
        net = nets[0]
    return None


def loads_through_buffers(net, design, macros, pin_net, wanted):
    """Pins named `wanted` reached from a net, through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "OUTPUT":
                    found.append((inst, pin))
                continue
            master = design["components"][inst]["master"]
            if pin == wanted and FLOP.match(master):
                found.append((inst, pin))
            elif pin == "A" and re.match(r"^(BUF|HB|INV)", master) and (inst, "Y") in pin_net:
                pending.append(pin_net[(inst, "Y")])
    return found


def check_scan(checker, design, macros, chains):
    pin_net = build_connectivity(design)
    flops = {name for name, component in design["components"].items() if FLOP.match(component["master"])}
    unscanned = {name for name in flops if ASYNC_FLOP.match(design["components"][name]["master"])}
    stray = [plain(name) for name in unscanned if "reset_stage" not in plain(name)]
    checker.check(not stray, f"flops without a scan twin are reset synchronizers only {stray[:5]}")
    scan_in = sorted(name for name in design["pins"] if plain(name).startswith("scan_in["))
    checker.check(len(scan_in) >= len(chains), f"{len(scan_in)} scan inputs for {len(chains)} chains")

    on_chain = {}
    for index, clock in sorted(chains.items()):
        port = f"scan_in[{index}]"
        net = pin_net.get(("PIN", next((name for name in scan_in if plain(name) == port), port)))
        members, clocks, end = [], set(), None
        while net is not None:
            loads = loads_through_buffers(net, design, macros, pin_net, "SI")
            flop_loads = [load for load in loads if load[0] != "PIN"]
            port_loads = [load for load in loads if load[0] == "PIN"]
            if len(flop_loads) > 1:
                checker.check(False, f"chain {index} forks at net {plain(net)}")
                break
            if not flop_loads:
                end = port_loads[0][1] if port_loads else None
                break
            inst = flop_loads[0][0]
            if inst in on_chain or inst in members:
                checker.check(False, f"chain {index} meets flop {plain(inst)} twice")
                break
            members.append(inst)
            clocks.add(source_port(pin_net.get((inst, "CLK")), design, macros, pin_net))
            net = pin_net.get((inst, "QN"))
        checker.check(end is not None and plain(end) == f"scan_out[{index}]",
                      f"chain {index} runs from {port} to scan_out[{index}]: "
                      f"{len(members)} flops, ends at {plain(end) if end else None}")
        checker.check(clocks == {clock}, f"chain {index} stays on clock {clock}: {sorted(map(str, clocks))}")
        if members:
            checker.check("sync_stage1_q" not in plain(members[-1]),
                          f"chain {index} does not end on a synchronizer's first stage")
        for inst in members:
            on_chain[inst] = index
    scan_flops = sorted(name for name in flops if design["components"][name]["master"].startswith("SDF"))
    unenabled = [plain(name) for name in scan_flops
                 if plain(source_port(pin_net.get((name, "SE")), design, macros, pin_net) or "") != "scan_en"]
    checker.check(not unenabled, f"every scan enable is driven from scan_en {unenabled[:5]}")
    check_partition_chains(checker, design, macros, pin_net, set(chains))
    missing = sorted(plain(name) for name in flops - unscanned - set(on_chain))
    checker.check(not missing, f"every scan flop is on a chain ({len(on_chain)} on chains, "
                               f"{len(missing)} off) {missing[:5]}")


def check_partition_chains(checker, design, macros, pin_net, top_chains):
    """Chains inside hardened blocks run from a top scan input to the
    matching top scan output, and together with the top's own chains use
    every scan port once."""
    used = set(top_chains)
    for name, component in sorted(design["components"].items()):
        pins = macros[component["master"]]["pins"]
        if not macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        for pin in sorted(pin for pin in pins if pin.startswith("scan_in[")):
            port = source_port(pin_net.get((name, pin)), design, macros, pin_net)
            index = re.match(r"scan_in\[(\d+)\]", plain(port or ""))
            checker.check(index is not None, f"{plain(name)}/{pin} is fed by a scan input: {port}")
            if index is None:
                continue
            chain = int(index.group(1))
            output = pin.replace("scan_in", "scan_out")
            ends = [load[1] for load in loads_through_buffers(pin_net.get((name, output)), design, macros,
                                                              pin_net, "SI") if load[0] == "PIN"]
            checker.check([plain(end) for end in ends] == [f"scan_out[{chain}]"],
                          f"{plain(name)} chain {pin} runs from scan_in[{chain}] to {[plain(end) for end in ends]}")
            checker.check(chain not in used, f"scan chain {chain} is used once")
            used.add(chain)
    ports = {int(re.match(r"scan_in\[(\d+)\]", plain(name)).group(1))
             for name in design["pins"] if plain(name).startswith("scan_in[")}
    checker.check(used == ports, f"every scan input starts a chain: {sorted(ports - used)} unused")


def check_layers(checker, design, settings, layers, target):
    maximum = target["max_routing_layer"]
    checker.check(settings.get("max_routing_layer") == maximum,
                  f"flow setting max_routing_layer {settings.get('max_routing_layer')} is {maximum}")
    order = {name: index for index, name in enumerate(layers)}
    signal_layers = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]}
    high = sorted(layer for layer in signal_layers if order.get(layer, 0) > order[maximum])
    checker.check(not high, f"signal pins on {maximum} or below {high}")
    for key in ("pin_layer_horizontal", "pin_layer_vertical", "min_routing_layer"):
        if key in settings:
            checker.check(order.get(settings[key], 99) <= order[maximum],
                          f"flow setting {key} {settings[key]} within {maximum}")
    supply_top = target["max_supply_layer"]
    high = sorted(layer for layer in design["special_layers"] if order.get(layer, 0) > order[supply_top])
    checker.check(not high, f"supply wires on {supply_top} or below {high}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_settings(args.settings)
    macros, layers, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    checker = Checker()

    if target["utilization"] is not None:
        checker.check(abs(float(settings.get("core_utilization", 0)) - target["utilization"]) < 1e-9,
                      f"flow setting core_utilization {settings.get('core_utilization')} "
                      f"is {target['utilization']}")
        if args.floorplan_def:
            check_utilization(checker, read_def(args.floorplan_def), macros, sites,
                              target["utilization"], target["utilization_tolerance"])
    check_macros(checker, design, macros, sites)
    check_pins(checker, design, settings)
    chains = {int(index): clock for clock, index in (tcl_words(entry) for entry in tcl_words(settings["scan_chains"]))}
    checker.check(chains == target["chains"], f"flow setting scan_chains {chains}")
    check_scan(checker, design, macros, target["chains"])
    check_layers(checker, design, settings, layers, target)

    print(f"{checker.failures} failed" if checker.failures else "all passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
