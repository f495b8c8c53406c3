#!/usr/bin/env python3
"""Measures the cluster's fixed latencies on the RTL and the routed netlists."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

from design_files import CheckError, read_verilog

CORE_PORT = 4
FLIT_W = 38
ROUTERS = [f"r{row}c{col}" for row in range(2) for col in range(4)]

# Limits of the specification, in cycles
BOUNDS = {"west_east": 21, "north_south": 11, "core_in": 3, "core_out": 3}
PATH_COUNTS = {"west_east": 2, "north_south": 4, "core_in": 8, "core_out": 8, "core_core": 8}
SPREAD_PATHS = ("core_in", "core_out", "core_core")

RUNS = {
    "rtl": "cluster RTL, router RTL",
    "cluster": "cluster routed netlist, router RTL",
    "both": "cluster routed netlist, router routed netlist",
}

PHYSICAL_LINE = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$")
INSTANCE_CELL = re.compile(r"^\s*(\w+)\s+\\?\S+\s+\(", re.M)
MODEL_NAME = re.compile(r"^module\s+(\w+)", re.M)
CLOCK_GATE_BLOCK = re.compile(r"^module\s+ICG\w+\s*\(.*?^endmodule\s*$", re.M | re.S)


def register_names():
    """RTL names of the core port registers inside a router, by probe."""
    return {
        "input_valid_q": [f"g_input[{CORE_PORT}].u_ingress.valid_q"],
        "input_data_q": [f"g_input[{CORE_PORT}].u_ingress.data_q[{bit}]" for bit in range(FLIT_W)],
        "output_valid_q": [f"u_crossbar.tx_valid_q[{CORE_PORT}]"],
        "output_data_q": [f"u_crossbar.g_output[{CORE_PORT}].data_q[{bit}]" for bit in range(FLIT_W)],
    }


def rtl_probes():
    lines = []
    for index, router in enumerate(ROUTERS):
        scope = f"dut.u_router_{router}"
        lines += [
            f"  assign input_valid_q[{index}] = {scope}.g_input[{CORE_PORT}].u_ingress.valid_q;",
            f"  assign input_data_q[{index}] = {scope}.g_input[{CORE_PORT}].u_ingress.data_q;",
            f"  assign output_valid_q[{index}] = {scope}.u_crossbar.tx_valid_q[{CORE_PORT}];",
            f"  assign output_data_q[{index}] = {scope}.u_crossbar.g_output[{CORE_PORT}].data_q;",
        ]
    return lines


def netlist_probes(router_netlist):
    """Probes on the register instances of the routed router, found by their RTL names."""
    modules = read_verilog([router_netlist])
    if "zrtr_router" not in modules:
        raise CheckError(f"{router_netlist} has no module zrtr_router")

    # Synthesis keeps the RTL name and appends its own suffix after a '$'
    registers = {}
    for instance in modules["zrtr_router"].instances:
        pins = [pin for pin in ("Q", "QN") if pin in instance.connections]
        if len(pins) == 1:
            registers.setdefault(instance.name.split("$", 1)[0], []).append((instance.name, pins[0]))

    lines = []
    for probe, names in register_names().items():
        for bit, name in enumerate(names):
            found = registers.get(name, [])
            if len(found) != 1:
                raise CheckError(f"{len(found)} register instances named {name} in {router_netlist}")
            instance, pin = found[0]
            invert = "~" if pin == "QN" else ""
            target = f"{probe}[{{index}}]" + (f"[{bit}]" if probe.endswith("data_q") else "")
            lines.append((target, f"{invert}dut.u_router_{{router}}.\\{instance} .{pin}"))
    return [f"  assign {target.format(index=index)} = {source.format(router=router)};"
            for index, router in enumerate(ROUTERS) for target, source in lines]


def strip_physical(source, target):
    """Copies a netlist without its unconnected fill, tap and decap cells."""
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if PHYSICAL_LINE.match(line):
                dropped += 1
            else:
                writer.write(line)
    return dropped


def write_kit_models(kit_dir, work, used_cells):
    """Kit models for both thresholds, with every clock gate on the project's model."""
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not sources:
        raise CheckError(f"no cell models in {kit_dir}")
    text = "".join(open(path).read() + "\n" for path in sources)
    text = CLOCK_GATE_BLOCK.sub("", text)
    defined = set()
    paths = []
    # The LVT copy repeats the kit's primitives, which their own `ifdef guards skip
    for flavour in ("R", "L"):
        copy = text if flavour == "R" else text.replace("_ASAP7_75t_R", "_ASAP7_75t_L")
        defined.update(MODEL_NAME.findall(copy))
        path = os.path.join(work, f"asap7_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(copy)
        paths.append(path)

    # The kit's clock gates are dropped, since its ICGx1 has the name of the
    # project's model, and every size of the netlists wraps the project's model
    wrappers = []
    for cell in sorted(cell for cell in used_cells if cell.startswith("ICG")):
        defined.add(cell)
        if cell == "ICGx1_ASAP7_75t_R":
            continue
        wrappers += [f"module {cell} (output GCLK, input ENA, input SE, input CLK);",
                     "  ICGx1_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                     "endmodule", ""]
    path = os.path.join(work, "clock_gates.v")
    with open(path, "w") as handle:
        handle.write("\n".join(wrappers))
    paths.append(path)
    return paths, defined


def cells_of(netlist):
    with open(netlist) as handle:
        return set(INSTANCE_CELL.findall(handle.read())) - {"module"}


def prepare(run, args):
    """Work folder, probe file and file list of one run."""
    work = os.path.join(args.work, run)
    os.makedirs(work, exist_ok=True)
    sources = list(args.rtl)
    netlists = {}
    if run in ("cluster", "both"):
        sources = [path for path in sources if path not in args.cluster_rtl]
        netlists["cluster"] = args.cluster_netlist
    if run == "both":
        sources = [path for path in sources if path not in args.router_rtl]
        netlists["router"] = args.router_netlist
    for path in [*sources, *netlists.values(), args.bench, args.bench_package]:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")

    probes = netlist_probes(args.router_netlist) if run == "both" else rtl_probes()
    with open(os.path.join(work, "latency_probes.svh"), "w") as handle:
        handle.write("\n".join(probes) + "\n")

    models = []
    copies = []
    if netlists:
        used = set()
        for level, netlist in netlists.items():
            copy = os.path.join(work, f"{level}_netlist.v")
            dropped = strip_physical(netlist, copy)
            print(f"{run}: {netlist}, {dropped} fill, tap and decap cells left out")
            used |= cells_of(copy)
            copies.append(copy)
        models, defined = write_kit_models(args.kit_models, work, used)
        defined |= {"zrtr_router", "fakeregfile_128x64"}
        missing = sorted(used - defined)
        if missing:
            raise CheckError(f"no model for {', '.join(missing)}")

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in [*models, *sources, *copies, args.bench_package, args.bench]:
            handle.write(os.path.abspath(path) + "\n")
    options = shlex.split(args.netlist_options) if netlists else []
    command = [*shlex.split(args.simulator), *options, "-f", os.path.abspath(file_list),
               f"+incdir+{os.path.abspath(work)}", "--top", "latency_tb", "--seed", "1"]
    return work, command


def read_results(output):
    results = {path: [] for path in PATH_COUNTS}
    errors = []
    done = False
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] != "LATENCY":
            continue
        if words[1] == "DONE":
            done = True
        elif words[1] == "ERROR":
            errors.append(line)
        elif len(words) == 6 and words[1] in results and re.fullmatch(r"-?\d+", words[5]):
            results[words[1]].append((words[2], words[3], words[4], int(words[5])))
        else:
            errors.append(f"unreadable line: {line}")
    return results, errors, done


def path_label(path, source, sink):
    if path == "core_in":
        return f"{source} pin to input register"
    if path == "core_out":
        return f"output register to {sink} pin"
    return f"{source} to {sink}"


SPREAD_LABELS = {"core_in": "core pin to input register, spread", "core_out": "output register to core pin, spread",
                 "core_core": "core to core, spread"}


def judge(run, output, status, log_file):
    """Prints the run's table and returns its number of failures."""
    results, errors, done = read_results(output)
    rows = []
    for path, found in results.items():
        bound = BOUNDS.get(path)
        for source, sink, router, cycles in found:
            missed = cycles < 0 or (bound is not None and cycles > bound)
            rows.append((path_label(path, source, sink), router, cycles if cycles >= 0 else "none",
                         bound if bound is not None else "-", "FAIL" if missed else ""))
    for path in SPREAD_PATHS:
        values = [cycles for _source, _sink, _router, cycles in results[path]]
        if values and min(values) >= 0:
            spread = max(values) - min(values)
            rows.append((SPREAD_LABELS[path], "all", spread, 0, "FAIL" if spread else ""))
    for path, count in PATH_COUNTS.items():
        if len(results[path]) != count:
            errors.append(f"{path}: {len(results[path])} results, {count} expected")
    if status:
        errors.append(f"the simulation ended with {status}, see {log_file}")
    elif not done:
        errors.append(f"the simulation stopped before the end, see {log_file}")

    print(f"\n{run}: {RUNS[run]}")
    width = max([len(row[0]) for row in rows] + [4])
    print(f"  {'path':<{width}}  {'router':<9}  {'cycles':>6}  {'bound':>5}")
    for label, router, cycles, bound, verdict in rows:
        print(f"  {label:<{width}}  {router:<9}  {cycles:>6}  {bound:>5}  {verdict}".rstrip())
    for error in errors:
        print(f"  FAIL: {error}")
    failures = sum(1 for row in rows if row[4]) + len(errors)
    print(f"{run}: {'FAIL' if failures else 'PASS'}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", nargs="+", choices=list(RUNS), default=list(RUNS))
    parser.add_argument("--rtl", nargs="+", required=True, help="every RTL file and model, the package first")
    parser.add_argument("--cluster-rtl", nargs="*", default=[], help="RTL files that the cluster netlist replaces")
    parser.add_argument("--router-rtl", nargs="*", default=[], help="RTL files that the router netlist replaces")
    parser.add_argument("--cluster-netlist")
    parser.add_argument("--router-netlist")
    parser.add_argument("--kit-models", help="folder of the kit's cell models")
    parser.add_argument("--bench", default="checks/latency_tb.sv")
    parser.add_argument("--bench-package", default="tb/zrtr_tb_pkg.sv")
    parser.add_argument("--netlist-options", default="", help="simulator options of the netlist runs")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.simulator = os.environ.get("SIM_RUN")
    if not args.simulator:
        raise CheckError("SIM_RUN is not set")
    if set(args.runs) & {"cluster", "both"} and not (args.cluster_netlist and args.kit_models):
        raise CheckError("the netlist runs need --cluster-netlist and --kit-models")
    if "both" in args.runs and not args.router_netlist:
        raise CheckError("the run on both netlists needs --router-netlist")
    prepared = {run: prepare(run, args) for run in args.runs}

    # The runs go side by side
    started = {}
    for run, (work, command) in prepared.items():
        log_file = os.path.join(work, "sim.log")
        with open(os.path.join(work, "command.txt"), "w") as handle:
            handle.write(shlex.join(command) + "\n")
        log = open(log_file, "w")
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        started[run] = (process, log, log_file, time.time())

    failures = 0
    for run, (process, log, log_file, start) in started.items():
        status = ""
        try:
            returncode = process.wait(timeout=max(1, args.timeout - (time.time() - start)))
            if returncode != 0:
                status = f"exit {returncode}"
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = f"a time-out after {args.timeout} s"
        log.close()
        with open(log_file) as handle:
            output = handle.read()
        failures += judge(run, output, status, log_file)
        print(f"{run}: {time.time() - start:.0f} s")

    print("\nlatency " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"latency FAIL: {error}")
        sys.exit(1)
