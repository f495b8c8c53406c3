#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structures set to zero."""

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry two dates of six 16-bit fields each. The flow writes
# them as zero, and streams of release 1.2 and earlier hold the time of writing.
DATED_RECORDS = {0x0102, 0x0502}
DATE_BYTES = 24


def digest(path):
    sha = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds-digest FAIL: {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds-digest FAIL: {path} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                raise SystemExit(f"gds-digest FAIL: {path} has a dated record of length {length} at byte {position}")
            record = record[:4] + bytes(DATE_BYTES)
            dated += 1
        sha.update(record)
        position += length
        if kind == 0x0400:
            break
    sha.update(data[position:])
    return sha.hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        value, dated = digest(path)
        print(f"{value}  {path}  ({dated} dated records)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
