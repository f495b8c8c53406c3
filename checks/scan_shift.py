#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: every chain must pass a pattern intact."""

import argparse
import os
import random
import shlex
import subprocess
import sys

from cell_models import write_models
from design_files import CheckError, read_liberty, read_verilog

MARGIN = 128


def scan_cells(module, library):
    return [instance for instance in module.instances
            if instance.cell in library and "SI" in library[instance.cell].pins
            and library[instance.cell].registers]


def stub_module(module):
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        if port in module.ranges:
            high, low = module.ranges[port]
            lines.append(f"  {module.directions[port]} [{high}:{low}] {port};")
        else:
            lines.append(f"  {module.directions[port]} {port};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_bench(path, top, chains, clocks, holds, patterns, length):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in top.ports:
        width = ""
        if port in top.ranges:
            high, low = top.ranges[port]
            width = f"[{high}:{low}] "
        kind = "logic" if top.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines.append("  logic clock = 0;")
    lines.append("  always #5 clock = ~clock;")
    for clock in clocks:
        lines.append(f"  assign {clock} = clock;")
    for index in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  localparam bit [{length - 1}:0] PATTERN_{index} = {length}'b{bits};")
    lines.append(f"  {top.name} dut ({', '.join(f'.{port}({port})' for port in top.ports)});")
    lines.append("  initial begin")
    for port in top.ports:
        if top.directions[port] == "input" and port not in clocks:
            lines.append(f"    {port} = '0;")
    for name, value in holds.items():
        lines.append(f"    {name} = {value};")
    lines.append(f"    for (int cycle = 0; cycle < {length}; cycle++) begin")
    for index in chains:
        lines.append(f"      scan_in[{index}] = PATTERN_{index}[cycle];")
    lines.append("      @(posedge clock);")
    lines.append("      @(negedge clock);")
    samples = ", ".join(f"scan_out[{index}]" for index in chains)
    lines.append(f'      $display("SHIFT %0d %b", cycle, {{{samples}}});')
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def chain_length(pattern, samples):
    """Delay and polarity at which the samples repeat the pattern, or None."""
    found = []
    for delay in range(len(pattern) - MARGIN):
        for polarity in (0, 1):
            if all(samples[cycle] == str(pattern[cycle - delay] ^ polarity)
                   for cycle in range(delay, len(pattern))):
                found.append((delay + 1, polarity))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", nargs="+", type=int, required=True)
    parser.add_argument("--lengths", nargs="*", type=int, default=[],
                        help="expected scan flops of each chain, in the order of --chains")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=1"])
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--stub", nargs="*", default=[], help="NETLIST:MODULE simulated as empty")
    parser.add_argument("--physical", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.lengths and len(args.lengths) != len(args.chains):
        raise CheckError(f"{len(args.lengths)} lengths given for {len(args.chains)} chains")
    wanted = dict(zip(args.chains, args.lengths))

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        raise CheckError("SIM_RUN is not set")
    os.makedirs(args.work, exist_ok=True)

    # Netlist, stubs and cell models
    modules = read_verilog([args.netlist])
    if args.top not in modules:
        raise CheckError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    library = read_liberty(args.liberty)
    stubs = []
    for entry in args.stub:
        path, name = entry.rsplit(":", 1)
        stub_source = read_verilog([path])
        if name not in stub_source:
            raise CheckError(f"{path} has no module {name}")
        stubs.append(stub_module(stub_source[name]))
    stub_names = {entry.rsplit(":", 1)[1] for entry in args.stub}
    stub_file = os.path.join(args.work, "stubs.v")
    with open(stub_file, "w") as handle:
        handle.write("\n".join(stubs))
    used = set()
    for module in modules.values():
        used.update(instance.cell for instance in module.instances)
    used -= set(modules) | stub_names
    macros = {name for name in used if name in library and library[name].memory}
    models_file = os.path.join(args.work, "cells.v")
    write_models(models_file, used, library, skip=macros, physical=args.physical)

    expected = len(scan_cells(top, library))
    if expected == 0:
        raise CheckError(f"{args.top} has no scan flops")

    # Bench
    length = expected + MARGIN
    generator = random.Random(args.seed)
    patterns = {index: [generator.randint(0, 1) for _ in range(length)] for index in args.chains}
    holds = dict(entry.split("=", 1) for entry in args.hold)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, top, args.chains, args.clocks, holds, patterns, length)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in [models_file, stub_file, *args.sources, os.path.abspath(args.netlist), bench]:
            handle.write(os.path.abspath(path) + "\n")

    # Run
    command = shlex.split(simulator) + ["-f", file_list, "--top", "scan_shift_tb", "--seed", str(args.seed)]
    log_file = os.path.join(args.work, "sim.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran over {args.timeout} s")
    with open(log_file, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"simulation exited with {result.returncode}, see {log_file}")
    samples = {index: [] for index in args.chains}
    done = False
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:2] == ["SHIFT", "DONE"]:
            done = True
        elif len(words) == 3 and words[0] == "SHIFT":
            bits = words[2]
            if len(bits) != len(args.chains):
                raise CheckError(f"unreadable sample line: {line}")
            for position, index in enumerate(args.chains):
                samples[index].append(bits[position])
    if not done or any(len(values) != length for values in samples.values()):
        raise CheckError(f"simulation stopped early, see {log_file}")

    # Each chain's length and inversion, and all scan flops covered
    failures = 0
    total = 0
    print(f"{'chain':>5}  {'flops':>6}  {'inverted':>8}  result")
    for index in args.chains:
        found = chain_length(patterns[index], samples[index])
        if len(found) != 1:
            unknown = samples[index][-MARGIN:].count("x") + samples[index][-MARGIN:].count("z")
            reason = "pattern lost" if not found else "length ambiguous"
            print(f"{index:>5}  {'-':>6}  {'-':>8}  FAIL ({reason}, {unknown} unknown samples at the end)")
            failures += 1
            continue
        flops, polarity = found[0]
        total += flops
        verdict = "ok"
        if polarity != flops % 2:
            verdict = "FAIL (inversion count)"
        elif index in wanted and flops != wanted[index]:
            verdict = f"FAIL (expected {wanted[index]} flops)"
        print(f"{index:>5}  {flops:>6}  {'yes' if polarity else 'no':>8}  {verdict}")
        failures += verdict != "ok"
    print(f"scan flops in {args.top}: {expected}, through the chains: {total}")
    if not failures and total != expected:
        print("FAIL: the chains do not pass through every scan flop")
        failures += 1
    print("scan-shift " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan-shift FAIL: {error}")
        sys.exit(1)
