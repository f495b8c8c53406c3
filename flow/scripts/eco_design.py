#!/usr/bin/env python3
"""Design file of the ECO revision: the frozen design file with its RTL, bench,
vectors and model taken from the patched copy."""
import argparse
import json
import os


def moved(path, source):
    top = path.split("/", 1)[0]
    return os.path.join(source, path) if top in ("rtl", "tb", "model") else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["inc"] = [moved(path, args.source) for path in design["inc"]]
    design["model"] = moved(design["model"], args.source)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, args.source) for path in bench.get(key, [])]

    # The trace runs read their vectors from the patched copy
    vectors = os.path.join(args.source, "tb", "vectors")
    bench["plusargs"] = [runs + f" +trace_dir={vectors}" if "+test=trace" in runs.split() else runs
                         for runs in bench["plusargs"]]

    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"eco_design: missing in the patched copy: {' '.join(missing)}")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
