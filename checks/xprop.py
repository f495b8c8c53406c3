#!/usr/bin/env python3
"""Runs the four-state X check of the cluster RTL and reads its verdict."""

import argparse
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="checks/xprop_tb.sv")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        print("xprop FAIL: SIM_RUN is not set")
        return 1
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in [*args.sources, args.bench]:
            if not os.path.isfile(path):
                print(f"xprop FAIL: no file {path}")
                return 1
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(simulator) + ["-f", file_list, "--top", "xprop_tb", "--seed", "1"]
    log_file = os.path.join(args.work, "sim.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"xprop FAIL: the simulation ran over {args.timeout} s")
        return 1
    output = result.stdout + result.stderr
    with open(log_file, "w") as handle:
        handle.write(output)

    lines = output.splitlines()
    for line in lines:
        if line.startswith("XPROP") or "error" in line.lower():
            print(line)
    if result.returncode != 0 or "XPROP PASS" not in lines:
        print(f"xprop FAIL (simulator exit {result.returncode}, see {log_file})")
        return 1
    print("xprop PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
