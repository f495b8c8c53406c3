#!/usr/bin/env python3
"""Compares every register of the cluster RTL with its reset value after a reset in mid-traffic."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

TOP = "zrtr_cluster"
BENCH_TOP = "reset_state_tb"
DUT_SCOPE = "reset_state_tb.dut"

# Reset nets after the synchronizers, all active low
RESET_ROOTS = {
    "core": [r"core_reset_n", r"u_router_r\dc\d\.reset_n_q"],
    "apb": [r"u_apb_port\.apb_reset_n", r"u_apb_target\.handshake_reset_n"],
}

# Registers left out, by cell type and name, with the reason
EXCUSES = [
    ("$dlatch", r"\.u_cell\.enable_latched$", "clock gate latch, follows its enable in every low phase"),
    ("$adff", r"\.u_reset_sync\.reset_stage[12]_q$", "reset synchronizer, asynchronous reset from its own input"),
    ("$dff", r"^u_reset_pipe\.reset_pipe_q$", "core reset pipeline, carries rst_n itself"),
    ("$dff", r"^u_router_r\dc\d\.reset_n_q$", "local reset stage of a router, carries rst_n itself"),
    ("$dff", r"^u_apb_(port|target)\.reset_stage_q$", "apb_presetn retiming stage, carries the synchronized reset itself"),
    ("$dff", r"\.u_queue_ram\.macro_read_data$", "register file read data, not reset in the design"),
    ("memory", r"\.u_macro\.memory$", "register file contents, not reset in the design"),
]

REGISTER_TYPES = {"$dff", "$sdff", "$adff", "$aldff", "$dlatch", "$dffe", "$sdffe", "$sdffce", "$adffe", "$dffsr"}


class CheckError(Exception):
    pass


def run(command, log_file, timeout, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except FileNotFoundError:
        raise CheckError(f"cannot run {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran over {timeout} s")
    with open(log_file, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_file}")
    return result.stdout + result.stderr


# Register list

def elaborate(yosys, sources, work, timeout):
    package = [path for path in sources if path.endswith("_pkg.sv")]
    ordered = package + [path for path in sources if path not in package]
    netlist = os.path.join(work, "registers.json")
    script = os.path.join(work, "registers.ys")
    with open(script, "w") as handle:
        handle.write("read_slang " + " ".join(os.path.abspath(path) for path in ordered) + "\n")
        handle.write(f"hierarchy -top {TOP}\nproc\nflatten\nopt_clean\n")
        # Only the reset muxes are folded into the flops, so an enable never hides a reset
        handle.write("opt_dff -nodffe\nopt_clean\n")
        handle.write(f"write_json {os.path.abspath(netlist)}\n")
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    run(shlex.split(yosys) + ["-q", "-s", script], os.path.join(work, "yosys.log"), timeout, env)
    with open(netlist) as handle:
        design = json.load(handle)
    if TOP not in design.get("modules", {}):
        raise CheckError(f"no module {TOP} in {netlist}")
    return design["modules"][TOP]


def number(parameter):
    return parameter if isinstance(parameter, int) else int(parameter, 2)


def bit_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            position = offset + (width - 1 - index if net.get("upto") else index)
            names[bit].append((name, position, width))
    return names


def drivers_of(module):
    drivers = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell, port, index)
    return drivers


class Evaluator:
    """Three-valued evaluation of a reset cone with one reset net forced active."""

    def __init__(self, drivers, forced):
        self.drivers = drivers
        self.values = dict(forced)

    def bit(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit not in self.values:
            self.values[bit] = None
            self.values[bit] = self.cell(bit)
        return self.values[bit]

    def bits(self, cell, port):
        return [self.bit(bit) for bit in cell["connections"].get(port, [])]

    def cell(self, bit):
        if bit not in self.drivers:
            return None
        cell, port, index = self.drivers[bit]
        kind = cell["type"]
        if kind in ("$not", "$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and"):
            values = self.bits(cell, "A")
            if kind == "$not":
                value = values[index] if index < len(values) else None
                return None if value is None else 1 - value
            if kind == "$reduce_and":
                reduced = 0 if 0 in values else (1 if all(v == 1 for v in values) else None)
            else:
                reduced = 1 if 1 in values else (0 if all(v == 0 for v in values) else None)
            if index > 0:
                return 0
            if kind == "$logic_not":
                return None if reduced is None else 1 - reduced
            return reduced
        if kind in ("$and", "$or", "$logic_and", "$logic_or"):
            left, right = self.bits(cell, "A"), self.bits(cell, "B")
            if kind.startswith("$logic"):
                if index > 0:
                    return 0
                left = [1 if 1 in left else (0 if all(v == 0 for v in left) else None)]
                right = [1 if 1 in right else (0 if all(v == 0 for v in right) else None)]
                index = 0
            a = left[index] if index < len(left) else 0
            b = right[index] if index < len(right) else 0
            if kind.endswith("and"):
                return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
        if kind == "$mux":
            select = self.bit(cell["connections"]["S"][0])
            if select is None:
                a, b = self.bit(cell["connections"]["A"][index]), self.bit(cell["connections"]["B"][index])
                return a if a == b else None
            return self.bit(cell["connections"]["B" if select else "A"][index])
        return None


def list_registers(module):
    names = bit_names(module)
    drivers = drivers_of(module)

    roots = {}
    for domain, patterns in RESET_ROOTS.items():
        for pattern in patterns:
            found = [(bit, entry) for bit, entries in names.items() for entry in entries
                     if entry[2] == 1 and re.fullmatch(pattern, entry[0])]
            if not found:
                raise CheckError(f"no reset net matches {pattern}")
            for bit, (name, _, _) in found:
                driver = drivers.get(bit)
                clock_bit = driver[0]["connections"].get("CLK", [None])[0] if driver else None
                clocks = [entry[0] for entry in names.get(clock_bit, []) if entry[0] in ("clk", "apb_pclk")]
                if not clocks:
                    raise CheckError(f"reset net {name} has no clocked driver")
                roots[bit] = (domain, name, clocks[0])

    compared, excused, unexplained = [], defaultdict(int), []
    for memory, properties in module.get("memories", {}).items():
        size = number(properties["size"]) * number(properties["width"])
        match = next((e for e in EXCUSES if e[0] == "memory" and re.search(e[1], memory.lstrip("\\"))), None)
        if match:
            excused[match] += size
        else:
            unexplained.append((memory, "memory"))

    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in REGISTER_TYPES:
            continue
        outputs = cell["connections"]["Q"]
        labels = [entry[0] for entry in names.get(outputs[0], [])] or [cell_name]
        match = next((e for e in EXCUSES if e[0] == kind and any(re.search(e[1], label) for label in labels)), None)
        label = labels[0]
        if match:
            excused[match] += len(outputs)
            continue
        if kind != "$sdff":
            unexplained.append((label, kind))
            continue

        value = cell["parameters"]["SRST_VALUE"]
        value = value[::-1] if len(value) == len(outputs) else None
        active = number(cell["parameters"]["SRST_POLARITY"])
        reset_bit = cell["connections"]["SRST"][0]
        root = None
        for root_bit, entry in roots.items():
            if Evaluator(drivers, {root_bit: 0}).bit(reset_bit) == active:
                root = entry
                break
        if root is None or value is None:
            unexplained.append((label, "synchronous reset from no known reset net"))
            continue
        for index, bit in enumerate(outputs):
            if value[index] not in "01":
                unexplained.append((label, f"reset value {value[index]}"))
                continue
            candidates = [(name, position) for name, position, _ in names.get(bit, [])]
            compared.append({"names": candidates, "value": value[index], "domain": root[0],
                             "reset": root[1], "clock": root[2]})
    return compared, excused, unexplained


# Dump

def read_dump(path, wanted_names, clock_names):
    scopes, signals = [], {}
    changes = defaultdict(list)
    wanted_ids = set()
    current_time = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                code, name = fields[3], fields[4]
                low = 0
                if len(fields) > 6 and fields[5].startswith("["):
                    bounds = fields[5].strip("[]").split(":")
                    low = min(int(bounds[0]), int(bounds[-1]))
                full = ".".join(scopes + [name])
                if full.startswith(DUT_SCOPE + "."):
                    full = full[len(DUT_SCOPE) + 1:]
                elif full.startswith(BENCH_TOP + "."):
                    full = full[len(BENCH_TOP) + 1:]
                if full in wanted_names or full in clock_names:
                    signals[full] = (code, low, int(fields[2]))
                    wanted_ids.add(code)
            elif line.startswith("#"):
                current_time = int(line[1:])
            elif line[0] in "bBrR":
                value, code = line[1:].split()
                if code in wanted_ids:
                    changes[code].append((current_time, value))
            elif line[0] in "01xXzZ":
                code = line[1:].strip()
                if code in wanted_ids:
                    changes[code].append((current_time, line[0]))
    return signals, changes


def value_before(history, moment):
    value = None
    for change_time, change in history:
        if change_time >= moment:
            break
        value = change
    return value


def bit_of(value, position, low, width):
    if value is None:
        return None
    value = value.lower().rjust(width, value[0] if value[0] in "xz" else "0")
    index = width - 1 - (position - low)
    return value[index] if 0 <= index < width else None


def rising_edges(history):
    edges, previous = [], None
    for change_time, change in history:
        if previous == "0" and change == "1":
            edges.append(change_time)
        previous = change
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="checks/reset_state_tb.sv")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    start = time.time()

    try:
        simulator = os.environ.get("SIM_RUN")
        yosys = os.environ.get("YOSYS")
        if not simulator or not yosys:
            raise CheckError("SIM_RUN and YOSYS must both be set")
        os.makedirs(args.work, exist_ok=True)
        for path in [*args.sources, args.bench]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")

        # Registers and reset values
        module = elaborate(yosys, args.sources, args.work, args.timeout)
        compared, excused, unexplained = list_registers(module)

        # Simulation with the dump
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as handle:
            for path in [*args.sources, args.bench]:
                handle.write(os.path.abspath(path) + "\n")
        dump = os.path.join(os.path.abspath(args.work), "reset_state.vcd")
        if os.path.exists(dump):
            os.remove(dump)
        command = shlex.split(simulator) + ["-f", os.path.abspath(file_list), "--top", BENCH_TOP, "--seed", "1"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout,
                                    cwd=args.work)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran over {args.timeout} s")
        output = result.stdout + result.stderr
        with open(os.path.join(args.work, "sim.log"), "w") as handle:
            handle.write(output)
        bench_errors = [line for line in output.splitlines() if "RESET-STATE BENCH:" in line]
        for line in bench_errors:
            print(line)
        if result.returncode != 0 or "RESET-STATE BENCH DONE" not in output or bench_errors:
            raise CheckError(f"the simulation did not complete (exit {result.returncode})")
        if not os.path.isfile(dump):
            raise CheckError(f"no dump {dump}")

        # Sample points, one per reset net
        wanted = {name for register in compared for name, _ in register["names"]}
        resets = {(register["reset"], register["clock"]) for register in compared}
        signals, changes = read_dump(dump, wanted, {name for pair in resets for name in pair})
        sample_times = {}
        for reset, clock in sorted(resets):
            if reset not in signals or clock not in signals:
                raise CheckError(f"{reset} or {clock} is missing from the dump")
            edges = rising_edges(changes[signals[clock][0]])
            active = [edge for edge in edges if value_before(changes[signals[reset][0]], edge) == "0"]
            if not active or active[-1] == edges[-1]:
                raise CheckError(f"{reset} is never seen active and released in the dump")
            last = active[-1]
            sample_times[reset] = edges[edges.index(last) + 1]

        # Comparison
        mismatches, missing, busy = [], [], 0
        for register in compared:
            found = next(((name, position) for name, position in register["names"] if name in signals), None)
            if found is None:
                missing.append(register["names"][0] if register["names"] else ("?", 0))
                continue
            name, position = found
            code, low, width = signals[name]
            actual = bit_of(value_before(changes[code], sample_times[register["reset"]]), position, low, width)
            history = changes[code]
            if history and bit_of(history[0][1], position, low, width) != register["value"]:
                busy += 1
            if actual != register["value"]:
                mismatches.append((f"{name}[{position}]", register["value"], actual, register["domain"]))
    except CheckError as error:
        print(f"reset-state FAIL: {error}")
        return 1

    # Report
    domains = defaultdict(int)
    for register in compared:
        domains[register["domain"]] += 1
    print(f"{'group':<12} {'registers':>9}  reason")
    for domain, count in sorted(domains.items()):
        print(f"{domain:<12} {count:>9}  compared after a reset of the {domain} domain alone")
    for (kind, pattern, reason), count in excused.items():
        print(f"{'excused':<12} {count:>9}  {kind} {pattern}: {reason}")
    for label, reason in unexplained[:20]:
        print(f"NOT COVERED  {label} ({reason})")
    for name, position in missing[:20]:
        print(f"MISSING      {name}[{position}] is not in the dump")
    for name, expected, actual, domain in mismatches[:40]:
        print(f"MISMATCH     {name}: reset value {expected}, found {actual} ({domain})")
    print(f"{busy} of the compared registers were away from their reset value when the dump began")
    for reset, moment in sorted(sample_times.items()):
        print(f"sampled {reset} registers at {moment} (dump time units)")

    excused_count = sum(excused.values())
    print(f"reset-state: {len(compared)} registers compared, {excused_count} excused, {len(mismatches)} mismatches"
          f" ({len(missing)} missing, {len(unexplained)} not covered, {time.time() - start:.0f} s)")
    if mismatches or missing or unexplained or not compared:
        print("reset-state FAIL")
        return 1
    print("reset-state PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
