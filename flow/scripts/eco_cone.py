#!/usr/bin/env python3
"""Fan-in cones of the changed registers of a synthesized netlist, written as Tcl lists for the ECO stage."""

import argparse
import collections
import gzip
import hashlib
import random
import re
import subprocess
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_directions(paths, functions=None):
    """Liberty cell -> {pin: direction}, buses given bit by bit as pin[index]; output functions into functions."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        bus = None
        with open_text(path) as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    current_cell = match.group(1)
                    cell = cells.setdefault(current_cell, {})
                    pin = bus = None
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    bus = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and functions is not None and cell is not None and pin is not None:
                    functions.setdefault(current_cell, {})[pin] = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell is not None:
                    name = pin if pin is not None else bus
                    if name is not None:
                        cell[name] = match.group(1)
                        if pin is None and bus is not None:
                            cell[bus + "[*]"] = match.group(1)
    return cells


def direction(cells, master, pin):
    pins = cells.get(master)
    if pins is None:
        raise SystemExit(f"eco-cone FAIL: no Liberty cell {master}")
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    for key in (base, base + "[*]"):
        if key in pins:
            return pins[key]
    raise SystemExit(f"eco-cone FAIL: no direction for {master}/{pin}")


def read_netlist(path):
    """Ports and instances of a flat structural netlist, in either writer's layout."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    ports[name] = kind
                else:
                    for index in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports[f"{name}[{index}]"] = kind
            continue
        if head in ("module", "endmodule", "wire"):
            continue
        if head == "assign":
            raise SystemExit(f"eco-cone FAIL: {path} has an assign statement, which is not read")
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            pin, expression = connection.groups()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in expression.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = expression.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC"))


def is_tie(master):
    return master.startswith("TIE")


def base_name(name):
    return name.split("$")[0]


def pattern_to_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/$-]+", text):
        return text
    return "{" + text + "}"


SEGMENT_BITS = 512
# Each leaf gets segments of random bits at these shares of ones, so that
# nets that are nearly always 0 or 1 still differ from one another.
SEGMENT_SHARES = (0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.125, 0.875)
WIDTH = SEGMENT_BITS * len(SEGMENT_SHARES)
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    draw = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for share in SEGMENT_SHARES:
        words = [draw.getrandbits(SEGMENT_BITS) for _ in range(3)]
        segment = {0.5: words[0], 0.25: words[0] & words[1], 0.75: words[0] | words[1],
                   0.125: words[0] & words[1] & words[2], 0.875: words[0] | words[1] | words[2]}[share]
        value = (value << SEGMENT_BITS) | segment
    return value


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


def simulate(ports, instances, cells, functions, macro_masters):
    """Value of every net over the random leaf draws: registers by name, ports, macro outputs."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction(cells, master, pin) == "output":
                drivers[net] = (name, pin)
    values = {}
    for port, kind in ports.items():
        if kind == "input":
            values[port] = leaf_value("port:" + port)
    compiled = {}

    def evaluate_instance(name):
        master, pins = instances[name]
        for pin, net in pins.items():
            if direction(cells, master, pin) != "output" or net in values:
                continue
            if is_register(master) and not master.startswith("ICG"):
                state = leaf_value("register:" + base_name(name))
                values[net] = (~state & MASK) if pin == "QN" else state
            elif master in macro_masters or master.startswith("ICG"):
                values[net] = leaf_value("macro:" + base_name(name) + "/" + pin)
            elif is_tie(master):
                values[net] = MASK if pin == "H" else 0
            else:
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(functions[master][pin])
                inputs = {other: values.get(pins.get(other), 0) for other in cells[master]
                          if cells[master][other] == "input"}
                values[net] = eval(compiled[key], {}, inputs) & MASK

    def needs(name):
        master, pins = instances[name]
        if is_register(master) or is_tie(master) or master in macro_masters:
            return []
        return [net for pin, net in pins.items()
                if direction(cells, master, pin) == "input" and net not in values and net in drivers]

    for net in list(drivers):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values or current not in drivers:
                stack.pop()
                continue
            name = drivers[current][0]
            missing = needs(name)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit("eco-cone FAIL: a combinational loop")
                continue
            evaluate_instance(name)
            stack.pop()
    return values, drivers


def smt_function(text, inputs):
    """A Liberty function as an SMT-LIB term over the pins' terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            term = either()
            take()
            return term
        return inputs[token]

    def both():
        terms = [factor()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def either():
        term = both()
        while peek() in ("+", "|", "^"):
            operator = "xor" if take() == "^" else "or"
            term = f"({operator} {term} {both()})"
        return term

    return either()


class Formulas:
    """SMT-LIB definitions of a netlist's nets as functions of registers, ports and macro outputs."""

    def __init__(self, prefix, instances, drivers, cells, functions, macros, declared):
        self.prefix = prefix
        self.instances = instances
        self.drivers = drivers
        self.cells = cells
        self.functions = functions
        self.macros = macros
        self.declared = declared
        self.defined = {}

    def leaf(self, key, lines):
        symbol = "|" + key.replace("|", "/") + "|"
        if symbol not in self.declared:
            self.declared.add(symbol)
            lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def term(self, net, lines):
        """Symbol of a net, its definitions appended to lines."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            if current not in self.drivers:
                self.defined[current] = self.leaf("port:" + current, lines)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.instances[name]
            if is_register(master) and not master.startswith("ICG"):
                state = self.leaf("register:" + base_name(name), lines)
                self.defined[current] = f"(not {state})" if pin == "QN" else state
            elif master in self.macros or master.startswith("ICG"):
                self.defined[current] = self.leaf("macro:" + base_name(name) + "/" + pin, lines)
            elif is_tie(master):
                self.defined[current] = "true" if pin == "H" else "false"
            else:
                missing = [pins[other] for other in self.cells[master] if self.cells[master][other] == "input"
                           and other in pins and pins[other] not in self.defined]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {other: self.defined[pins[other]] if other in pins else "false"
                          for other in self.cells[master] if self.cells[master][other] == "input"}
                symbol = "|" + self.prefix + ":" + current.replace("|", "/") + "|"
                lines.append(f"(define-fun {symbol} () Bool {smt_function(self.functions[master][pin], inputs)})")
                self.defined[current] = symbol
            stack.pop()
        return self.defined[net]


def equal_nets(new_formulas, start_formulas, net, candidates, lines, inverted=False):
    """The candidates that z3 proves equal to the net (or to its complement), as combinational functions;
    lines holds every definition."""
    target = new_formulas.term(net, lines)
    queries = []
    for candidate in candidates:
        other = start_formulas.term(candidate, lines)
        if inverted:
            other = f"(not {other})"
        queries.append(f"(push)(assert (not (= {target} {other})))(check-sat)(pop)")
    script = "\n".join(lines + queries) + "\n"
    answer = subprocess.run(["z3", "-in", "-T:60"], input=script, capture_output=True, text=True)
    verdicts = answer.stdout.split()
    if len(verdicts) != len(candidates) or any(v not in ("sat", "unsat", "unknown") for v in verdicts):
        raise SystemExit(f"eco-cone FAIL: z3 gave no verdicts for {net}: {answer.stdout[:200]} {answer.stderr[:200]}")
    return [candidate for candidate, verdict in zip(candidates, verdicts) if verdict == "unsat"]


def cone(registers, instances, cells, drivers, ports, macro_masters, match=None):
    """Gates of the fan-in cones of the registers' D pins, and the leaves where they stop."""
    gates = {}
    leaves = {}
    stack = [instances[name][1]["D"] for name in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if match is not None:
            found, inverted = match(net)
            if found:
                leaves[net] = ("inverted" if inverted else "net", "", "", found)
                continue
        if net in ports and ports[net] == "input":
            leaves[net] = ("port", net, "", [])
            continue
        if net not in drivers:
            raise SystemExit(f"eco-cone FAIL: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if is_register(master) or master in macro_masters:
            leaves[net] = ("macro" if master in macro_masters else "register", name, pin, [])
            continue
        if is_tie(master):
            leaves[net] = ("tie", master, pin, [])
            continue
        gates[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if direction(cells, master, input_pin) != "output":
                stack.append(input_net)
    return gates, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start-netlist", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="register names before '$', * as wildcard")
    parser.add_argument("--macros", nargs="*", default=[], help="macro cells, whose outputs are leaves")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = {}
    cells = read_directions(args.liberty, functions)
    macros = set(args.macros)
    ports, instances = read_netlist(args.netlist)
    start_ports, start_instances = read_netlist(args.start_netlist)
    start_instances = {name: entry for name, entry in start_instances.items() if entry[1]}
    start_registers = {base_name(name) for name, (master, _) in start_instances.items()
                       if is_register(master) and not master.startswith("ICG")}

    patterns = [pattern_to_regex(pattern) for pattern in args.registers]
    registers = sorted(name for name, (master, _) in instances.items()
                       if is_register(master) and any(p.match(base_name(name)) for p in patterns))
    unmatched = [pattern for pattern, regex in zip(args.registers, patterns)
                 if not any(regex.match(base_name(name)) for name in registers)]
    if unmatched:
        raise SystemExit(f"eco-cone FAIL: no register matches {' '.join(unmatched)}")
    new_registers = [name for name in registers if base_name(name) not in start_registers]

    values, drivers = simulate(ports, instances, cells, functions, macros)
    start_values, start_drivers = simulate(start_ports, start_instances, cells, functions, macros)

    # Full cones, up to registers, ports, macro pins and tie cells
    full_gates, full_leaves = cone(registers, instances, cells, drivers, ports, macros)

    # Cones cut where a net of the start database carries the same function,
    # so that only logic that the start database lacks is brought in. The
    # random draws only propose the cut: the equivalence check of the final
    # netlist against this netlist proves it.
    by_value = collections.defaultdict(list)
    for net, value in start_values.items():
        if value in (0, MASK) or net not in start_drivers:
            continue
        master = start_instances[start_drivers[net][0]][0]
        if master.startswith("ICG") or net.startswith("clknet"):
            continue
        by_value[value].append(net)

    # Each start net that the draws propose is proved equal by z3, since
    # nets that are nearly always 0 or 1 can share their draws by chance.
    declared = set()
    new_formulas = Formulas("n", instances, drivers, cells, functions, macros, declared)
    start_formulas = Formulas("s", start_instances, start_drivers, cells, functions, macros, declared)
    refused = []
    definitions = []

    # Where no start net carries the function but one carries its
    # complement, the cone stops there behind one new inverter.
    def match(net):
        value = values.get(net)
        if value is None or value in (0, MASK):
            return [], False
        for inverted, key in ((False, value), (True, value ^ MASK)):
            candidates = sorted(by_value.get(key, []))
            if not candidates:
                continue
            proved = equal_nets(new_formulas, start_formulas, net, candidates, definitions, inverted)
            if len(proved) < len(candidates):
                refused.append((net, len(candidates) - len(proved)))
            if proved:
                return proved, inverted
        return [], False

    gates, leaves = cone(registers, instances, cells, drivers, ports, macros, match)

    # A new register may feed only the cones and the changed registers, or
    # some unchanged register would have a new next state
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction(cells, master, pin) != "output":
                loads[net].append(name)
    changed = set(registers)
    for name in new_registers:
        master, pins = instances[name]
        for pin, net in pins.items():
            if direction(cells, master, pin) == "output":
                for load in loads[net]:
                    if load not in full_gates and load not in changed:
                        raise SystemExit(f"eco-cone FAIL: new register {name} also feeds {load}, outside the cones")

    with open(args.tcl, "w") as out:
        out.write(f"# ECO cones from {args.netlist}, written by flow/scripts/eco_cone.py\n")
        out.write("set eco_registers {\n")
        for name in registers:
            master, pins = instances[name]
            kind = "new" if name in new_registers else "changed"
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {kind} {{{connections}}}}}\n")
        out.write("}\nset eco_gates {\n")
        for name in sorted(gates):
            master, pins = gates[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net in sorted(leaves):
            kind, source, pin, candidates = leaves[net]
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(source) if source else '{}'} "
                      f"{tcl_word(pin) if pin else '{}'} {{{' '.join(tcl_word(c) for c in candidates)}}}}}\n")
        out.write("}\n")

    def by_cell(found):
        return collections.Counter(master for master, _ in found.values())

    with open(args.report, "w") as out:
        out.write(f"eco-cone: {len(registers)} registers ({len(new_registers)} new); full cones {len(full_gates)} gates "
                  f"to {len(full_leaves)} leaves; cut at start nets {len(gates)} gates to {len(leaves)} leaves\n")
        out.write(f"\nRandom draws: {WIDTH} per leaf; start netlist {len(start_values)} nets simulated\n")
        out.write(f"Start nets proposed by the draws and refused by z3: {sum(count for _, count in refused)}"
                  f" at {len(refused)} nets ({', '.join(net for net, _ in refused[:20])})\n")
        out.write("\nRegisters\n")
        for name in registers:
            out.write(f"  {name} {instances[name][0]} {'new' if name in new_registers else 'changed'}\n")
        for title, found in (("Full cones by cell", full_gates), ("Cut cones by cell", gates)):
            out.write(f"\n{title}\n")
            for master, count in sorted(by_cell(found).items(), key=lambda item: (-item[1], item[0])):
                out.write(f"  {count:5d} {master}\n")
        out.write("\nLeaves of the cut cones\n")
        for net in sorted(leaves, key=lambda net: leaves[net][:3]):
            kind, source, pin, candidates = leaves[net]
            shown = source if not candidates else f"{len(candidates)} start nets, first {candidates[0]}"
            out.write(f"  {kind:9s} {net} {shown} {pin}\n")
    with open(args.report) as report:
        print(report.readline().rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
