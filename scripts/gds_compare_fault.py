#!/usr/bin/env python3
"""Show scripts/gds_compare.py failing on damaged copies of a GDS stream.

Usage: gds_compare_fault.py GDS

Writes three copies to a temporary folder: one with every date stamp changed (must compare
equal, exit 0), one with the first coordinate of its 1,000th XY record moved by one database
unit (must differ, exit 1) and one cut off in the middle (must be unreadable, exit 2).
"""
import os
import struct
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def damaged(data, kind):
    data = bytearray(data)
    i = xy = 0
    while i < len(data):
        size, rec = struct.unpack(">HH", data[i:i + 4])
        if kind == "dates" and rec in (0x0102, 0x0502):
            for j in range(i + 4, i + size, 2):
                data[j:j + 2] = struct.pack(">H", (struct.unpack(">H", data[j:j + 2])[0] + 1) % 60)
        if kind == "xy" and rec == 0x1003:
            xy += 1
            if xy == 1000:
                x = struct.unpack(">i", data[i + 4:i + 8])[0]
                data[i + 4:i + 8] = struct.pack(">i", x + 1)
                return bytes(data)
        i += size
    if kind == "xy":
        raise SystemExit("FAULT ERROR: fewer than 1,000 XY records")
    return bytes(data)


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2])
        return 2
    with open(sys.argv[1], "rb") as f:
        data = f.read()
    cases = [("dates", damaged(data, "dates"), 0),
             ("xy", damaged(data, "xy"), 1),
             ("cut", data[:len(data) // 2 + 1], 2)]
    failed = 0
    with tempfile.TemporaryDirectory() as tmp:
        for name, content, expected in cases:
            path = os.path.join(tmp, name + ".gds")
            with open(path, "wb") as f:
                f.write(content)
            run = subprocess.run([sys.executable, os.path.join(HERE, "gds_compare.py"), sys.argv[1], path],
                                 capture_output=True, text=True)
            ok = run.returncode == expected
            failed += not ok
            print(f"  {'ok' if ok else 'FAIL'}  {name}: exit {run.returncode} (expected {expected}): {run.stdout.strip()}")
    print("PASS: gds_compare.py fails on damaged copies" if not failed else "FAIL: gds_compare.py missed a damaged copy")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
