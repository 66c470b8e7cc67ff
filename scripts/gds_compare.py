#!/usr/bin/env python3
"""Compare two GDSII streams record by record, ignoring only the date fields.

Usage: gds_compare.py A.gds B.gds

Two streams of one layout, written at different times, differ only in the modification and
access dates of BGNLIB and BGNSTR records. Exit 0 when every other record is byte for byte
equal and both streams hold the same number of records; exit 1 at the first other difference;
exit 2 when a file cannot be read or a record is cut short.
"""
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(path):
    with open(path, "rb") as f:
        data = f.read()
    i = 0
    while i < len(data):
        if i + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {i}")
        size, kind = struct.unpack(">HH", data[i:i + 4])
        if size < 4 or i + size > len(data):
            raise ValueError(f"{path}: record of {size} bytes at byte {i} runs past the end")
        yield kind, data[i:i + size]
        i += size
        if kind == 0x0400:  # ENDLIB
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        a, b = records(sys.argv[1]), records(sys.argv[2])
        count = dated = 0
        for ra, rb in zip(a, b):
            count += 1
            if ra[1] == rb[1]:
                continue
            if ra[0] == rb[0] and ra[0] in DATED and len(ra[1]) == len(rb[1]):
                dated += 1
                continue
            print(f"DIFFER: record {count} (types 0x{ra[0]:04x} and 0x{rb[0]:04x})")
            return 1
        rest_a, rest_b = next(a, None), next(b, None)
        if rest_a is not None or rest_b is not None:
            print(f"DIFFER: one stream ends after {count} records, the other goes on")
            return 1
    except (OSError, ValueError) as err:
        print(f"ERROR: {err}")
        return 2
    print(f"EQUAL: {count} records, equal apart from {dated} date stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
