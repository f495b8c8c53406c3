#!/usr/bin/env python3
"""Gated clock edges of every queue SRAM against its enable cycles, in the bench's workload run."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

from design_files import CheckError

ROUTERS = [f"r{row}c{col}" for row in range(2) for col in range(4)]
INPUTS = ["N", "S", "E", "W", "core"]

COUNTS = ("clk_cycles", "window_cycles", "write_cycles", "write_edges", "read_cycles", "read_edges",
          "window_write_cycles", "window_write_edges", "window_read_cycles", "window_read_edges",
          "unknown_enables", "unknown_edges", "same_address")
RESULT_LINE = re.compile(r"^SRAM_DUTY\s+(\S+)\s+(.*)$")
SCOPE = re.compile(r"\bu_router_(\w+)\.g_input\[(\d+)\]\.u_queue_ram\b")

TSV_COLUMNS = ("router", "input", "clk_cycles", "write_cycles", "write_edges", "write_duty_percent",
               "read_cycles", "read_edges", "read_duty_percent", "window_cycles", "window_write_cycles",
               "window_write_edges", "window_read_cycles", "window_read_edges", "unknown_enables",
               "unknown_edges", "same_address", "verdict")


def run_bench(args):
    """Runs the bench with the monitor and returns its output and any run failure."""
    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        raise CheckError("SIM_RUN is not set")
    if not any(word.startswith("+test=") for word in shlex.split(args.plusargs)):
        raise CheckError(f"no +test= among the plusargs '{args.plusargs}'")

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for name in args.define:
            handle.write(f"+define+{name}\n")
        for folder in args.incdir:
            if not os.path.isdir(folder):
                raise CheckError(f"no folder {folder}")
            handle.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in args.sources:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
            handle.write(os.path.abspath(path) + "\n")

    command = [*shlex.split(simulator), "-f", file_list, "--top", args.top, *shlex.split(args.plusargs)]
    with open(os.path.join(args.work, "command.txt"), "w") as handle:
        handle.write(shlex.join(command) + "\n")

    # The simulator compiles in processes of its own, so a time-out ends the whole group
    log_file = os.path.join(args.work, "sim.log")
    status = ""
    with open(log_file, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
        try:
            returncode = process.wait(timeout=args.timeout)
            if returncode != 0:
                status = f"the simulator exited with {returncode}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = f"the simulation ran over {args.timeout} s"
    with open(log_file) as handle:
        return handle.read(), status, log_file


def bench_verdict(output):
    """The bench's own verdict, judged as its make fragment judges it."""
    verdicts = [line for line in output.splitlines() if re.match(r"^BENCH (PASS|FAIL)", line)]
    last = verdicts[-1] if verdicts else "no BENCH line"
    failed = re.search(r"BENCH FAIL|%Error|Assertion failed", output)
    return last, last == "BENCH PASS" and not failed


def read_counts(output):
    counts = {}
    errors = []
    for line in output.splitlines():
        match = RESULT_LINE.match(line)
        if not match:
            continue
        scope = SCOPE.search(match.group(1))
        fields = dict(word.split("=", 1) for word in match.group(2).split() if "=" in word)
        if not scope or not 0 <= int(scope.group(2)) < len(INPUTS) or scope.group(1) not in ROUTERS:
            errors.append(f"a monitor at an unexpected place: {match.group(1)}")
            continue
        if sorted(fields) != sorted(COUNTS) or not all(re.fullmatch(r"\d+", fields[name]) for name in COUNTS):
            errors.append(f"unreadable line: {line}")
            continue
        key = (scope.group(1), INPUTS[int(scope.group(2))])
        if key in counts:
            errors.append(f"two monitors for {key[0]} {key[1]}")
            continue
        counts[key] = {name: int(fields[name]) for name in COUNTS}
    return counts, errors


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def judge(counts):
    """One row per SRAM, with the reasons of each failing row."""
    rows = []
    notes = []
    for router in ROUTERS:
        for port in INPUTS:
            found = counts.get((router, port))
            if found is None:
                rows.append({"router": router, "input": port, "verdict": "FAIL"})
                notes.append(f"{router} {port}: not seen")
                continue
            reasons = []
            for side in ("write", "read"):
                for scope, prefix in (("run", ""), ("window", "window_")):
                    edges = found[f"{prefix}{side}_edges"]
                    cycles = found[f"{prefix}{side}_cycles"]
                    if edges != cycles:
                        reasons.append(f"{edges} {side} clock edges against {cycles} {side} cycles in the {scope}")
            if found["same_address"]:
                reasons.append(f"{found['same_address']} cycles write and read one address")
            if found["unknown_enables"] or found["unknown_edges"]:
                reasons.append(f"{found['unknown_enables']} unknown enables and {found['unknown_edges']} "
                               "unknown clock changes out of reset")
            notes += [f"{router} {port}: {reason}" for reason in reasons]
            row = {"router": router, "input": port, **found, "verdict": "FAIL" if reasons else "PASS",
                   "write_duty_percent": percent(found["write_edges"], found["clk_cycles"]),
                   "read_duty_percent": percent(found["read_edges"], found["clk_cycles"])}
            rows.append(row)
    return rows, notes


def print_table(rows):
    header = ("router", "input", "write cycles", "write edges", "write duty %", "read cycles", "read edges",
              "read duty %", "window write %", "window read %", "verdict")
    lines = [header]
    for row in rows:
        if "clk_cycles" not in row:
            lines.append((row["router"], row["input"], *["-"] * 8, row["verdict"]))
            continue
        lines.append((row["router"], row["input"], row["write_cycles"], row["write_edges"], row["write_duty_percent"],
                      row["read_cycles"], row["read_edges"], row["read_duty_percent"],
                      percent(row["window_write_edges"], row["window_cycles"]),
                      percent(row["window_read_edges"], row["window_cycles"]), row["verdict"]))
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(header))]
    for line in lines:
        cells = [f"{str(value):<{width}}" if column < 2 else f"{str(value):>{width}}"
                 for column, (value, width) in enumerate(zip(line, widths))]
        print("  ".join(cells).rstrip())


def write_tsv(rows, path):
    with open(path, "w") as handle:
        handle.write("\t".join(TSV_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row.get(column, "-")) for column in TSV_COLUMNS) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="zrtr_tb")
    parser.add_argument("--plusargs", required=True, help="plusargs of the bench's workload run")
    parser.add_argument("--incdir", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--define", nargs="*", default=[], help="macros for the monitor")
    parser.add_argument("sources", nargs="+", help="design, models, bench and the monitor, the package first")
    args = parser.parse_args()

    output, status, log_file = run_bench(args)
    counts, errors = read_counts(output)
    verdict_line, bench_passed = bench_verdict(output)
    if status:
        errors.append(f"{status}, see {log_file}")
    if not bench_passed:
        errors.append(f"the bench did not pass ({verdict_line}), see {log_file}")

    rows, notes = judge(counts)
    seen = [row for row in rows if "clk_cycles" in row]
    run_cycles = sorted({row["clk_cycles"] for row in seen})
    window_cycles = sorted({row["window_cycles"] for row in seen})
    if len(run_cycles) > 1 or len(window_cycles) > 1:
        errors.append(f"the monitors disagree on the clk cycles ({run_cycles}) or the window ({window_cycles})")
    if seen and not any(window_cycles):
        errors.append("the bench's rate window was not seen")

    print(f"bench: {verdict_line}")
    if seen:
        print(f"clk cycles: {run_cycles[0]} in the run, {window_cycles[0]} in the rate window")
    print_table(rows)
    write_tsv(rows, os.path.join(args.work, "duty.tsv"))
    for note in notes:
        print(f"  FAIL: {note}")
    for error in errors:
        print(f"  FAIL: {error}")

    failed = bool(errors) or any(row["verdict"] == "FAIL" for row in rows)
    print(f"sram-duty: {len(seen)} SRAMs, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"sram-duty: {error}")
        print("sram-duty: 0 SRAMs, FAIL")
        sys.exit(1)
