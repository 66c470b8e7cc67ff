#!/usr/bin/env python3
"""Release 1.1's power and clock-tree targets"""

import json
import os
import re
import sys

# Bounds of each revision: clock network mW on the workload, power_mw, mean insertion and skew at slow
BOUNDS = {
    "base": {"clock_network_power": 12.0, "power_base": 68.0, "clock_insertion": 2.0, "clock_skew": 0.45},
    "eco": {"power_eco": 71.1, "clock_insertion": 2.0, "clock_skew": 0.45},
}
LABELS = {
    "clock_network_power": ("clock network on the workload", "mW"),
    "power_base": ("sign-off's power_mw, base", "mW"),
    "power_eco": ("sign-off's power_mw, eco", "mW"),
    "clock_insertion": ("mean insertion of clk at slow", "ns"),
    "clock_skew": ("skew of clk at slow", "ns"),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path or not os.path.isfile(path):
        fail(f"{path or 'a required file'} cannot be read")
    with open(path) as handle:
        return handle.read()


def main():
    revision = os.environ.get("REVISION", "base")
    if revision not in BOUNDS:
        fail(f"unknown revision {revision}")
    figures = {}

    # Sign-off's total power
    report = json.loads(read(os.path.join(os.environ.get("SIGNOFF_OUT", ""), "report.json")))
    if "power_mw" not in report.get("figures", {}):
        fail("sign-off's report has no power_mw")
    figures[f"power_{revision}"] = float(report["figures"]["power_mw"])

    # The clock network from the power breakdown
    if revision == "base":
        match = re.search(r"^\s+clock network\s+([\d.]+)\s", read(os.environ.get("BREAKDOWN")), re.M)
        if not match:
            fail("the power breakdown has no clock network line")
        figures["clock_network_power"] = float(match.group(1))

    # Mean insertion and skew of clk at the slow corner from the clock-tree check
    match = re.search(r"^Registers \(slow\)\n.*\n\s+clk\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s*$",
                      read(os.environ.get("CLOCK_TREE")), re.M)
    if not match:
        fail("the clock-tree check has no slow-corner line for clk")
    figures["clock_insertion"] = float(match.group(1))
    figures["clock_skew"] = float(match.group(2))

    # Open items under their own keys
    pending = set()
    for line in read(os.environ.get("PENDING", "signoff/pending")).splitlines():
        if line.strip():
            pending.add(line.split()[0])

    misses = 0
    print(f"Power and clock-tree targets ({revision})")
    for key, bound in BOUNDS[revision].items():
        label, unit = LABELS[key]
        value = figures[key]
        if value <= bound:
            verdict = "ok"
        elif key in pending:
            verdict = "pending"
        else:
            verdict = "FAIL"
            misses += 1
        print(f"  {verdict:8s} {label:34s} {value:8.3f} {unit}  (at most {bound:.3f})")
    if misses:
        fail(f"{misses} targets missed and not pending")
    print("PASS: power and clock-tree targets met or pending")


if __name__ == "__main__":
    main()
