#!/usr/bin/env python3
"""Proves that a variant of the match unit gives the read stages the same match and reach."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

YOSYS_SCRIPT = """\
read_slang {sources} --top match_extras_miter
prep -top match_extras_miter
flatten
async2sync
techmap
dfflegalize -cell $_DFF_P_ 01
setundef -zero
setundef -init -zero
opt -fast -nosdff -nodffe
abc -g AND
opt_clean
design -save miter
delete -port match_extras_miter/ports_differ
opt_clean
write_aiger -zinit reach.aig
design -load miter
delete -port match_extras_miter/reach_differs
opt_clean
write_aiger -zinit ports.aig
"""


def run(command, work, log_name, timeout):
    log_file = os.path.join(work, log_name)
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, log_file
    with open(log_file, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result, log_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--match", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--miter", default="checks/match_extras_miter.sv")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    yosys = shlex.split(os.environ.get("YOSYS", "yosys"))
    abc = shlex.split(os.environ.get("YOSYS_ABC", "yosys-abc"))
    for path in (args.package, args.match, args.patch, args.miter):
        if not os.path.isfile(path):
            print(f"match-extras FAIL: no file {path}")
            return 1

    # Variant: the match unit with the patch applied, under a name of its own
    shutil.rmtree(args.work, ignore_errors=True)
    variant_dir = os.path.join(args.work, "variant", "rtl", "router")
    os.makedirs(variant_dir)
    shutil.copy(args.match, os.path.join(variant_dir, "zrtr_router_match.sv"))
    with open(args.patch) as handle:
        patched = subprocess.run(["patch", "--batch", "-s", "-p1", "-d", os.path.join(args.work, "variant")],
                                 stdin=handle, capture_output=True, text=True)
    if patched.returncode != 0:
        print(f"match-extras FAIL: {args.patch} does not apply\n{patched.stdout}{patched.stderr}")
        return 1
    with open(args.match) as handle:
        original = handle.read()
    with open(os.path.join(variant_dir, "zrtr_router_match.sv")) as handle:
        variant = handle.read()
    if variant == original:
        print("match-extras FAIL: the patch leaves the match unit as it is")
        return 1
    variant, renamed = re.subn(r"^module zrtr_router_match\b", "module zrtr_router_match_variant", variant,
                               flags=re.MULTILINE)
    if renamed != 1:
        print("match-extras FAIL: no module zrtr_router_match in the patched copy")
        return 1
    variant_file = os.path.join(args.work, "zrtr_router_match_variant.sv")
    with open(variant_file, "w") as handle:
        handle.write(variant)

    # Miter of both, as two AIGER files with flops starting at zero
    sources = [os.path.abspath(path) for path in (args.package, args.match, variant_file, args.miter)]
    with open(os.path.join(args.work, "miter.ys"), "w") as handle:
        handle.write(YOSYS_SCRIPT.format(sources=" ".join(sources)))
    result, log_file = run(yosys + ["-q", "-l", "yosys.log", "miter.ys"], args.work, "yosys.out", args.timeout)
    if result is None or result.returncode != 0:
        print(f"match-extras FAIL: the miter was not built, see {log_file}")
        return 1

    # The variant must differ at the unit's own ports, or the proof below says nothing
    result, log_file = run(abc + ["-c", "read ports.aig; print_stats; bmc3 -F 20"], args.work, "ports.log",
                           args.timeout)
    if result is None:
        print(f"match-extras FAIL: the port search ran over {args.timeout} s")
        return 1
    found = re.search(r"was asserted in frame (\d+)", result.stdout)
    size = re.search(r"i/o =\s*(\d+)/\s*\d+\s+lat =\s*(\d+)\s+and =\s*(\d+)", result.stdout)
    ports_row = f"frame {found.group(1)}" if found else "none in 20 frames"

    # Match and reach from a start of zeros, for every input sequence
    result, log_file = run(abc + ["-c", "read reach.aig; print_stats; dprove -v"], args.work, "reach.log",
                           args.timeout)
    if result is None:
        reach_row = f"undecided after {args.timeout} s"
    elif "Networks are equivalent" in result.stdout:
        reach_row = "proved equal"
    elif re.search(r"was asserted in frame (\d+)|NOT EQUIVALENT", result.stdout):
        frame = re.search(r"was asserted in frame (\d+)", result.stdout)
        reach_row = f"differs, frame {frame.group(1)}" if frame else "differs"
    else:
        reach_row = "undecided"

    print(f"{'compared':<40} result")
    print(f"{'miter size (inputs, flops, ANDs)':<40} {', '.join(size.groups()) if size else 'unknown'}")
    print(f"{'match_q and extra_q, bit for bit':<40} {'differ, ' + ports_row if found else ports_row}")
    print(f"{'match_q, and match_q | extra_q':<40} {reach_row}")
    if not found:
        print(f"match-extras FAIL: the patch changes nothing at the unit's ports, see {args.work}/ports.log")
        return 1
    if reach_row != "proved equal":
        print(f"match-extras FAIL: match and reach not proved equal, see {args.work}/reach.log")
        return 1
    print("match-extras PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
