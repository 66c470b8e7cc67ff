#!/usr/bin/env python3
# Synthesis cell count and area
import re
import sys

path = sys.argv[1]
print(f"Reading {path}")
with open(path) as report:
    text = report.read()

# Take the top module's table, the last one in the report
table = text.split("=== ")[-1]
groups = {"logic": [0, 0.0], "flops": [0, 0.0], "buffers": [0, 0.0], "ties": [0, 0.0], "macros": [0, 0.0]}
for count, area, cell in re.findall(r"^\s+(\d+)\s+(\d[\d.]*(?:[Ee][+-]?\d+)?)\s+(\S+)\s*$", table, re.M):
    if not cell.startswith(("sg13g2_", "RM_IHPSG13")):
        continue
    if cell.startswith("RM_IHPSG13"):
        group = "macros"
    elif cell.startswith("sg13g2_buf"):
        group = "buffers"
    elif cell.startswith("sg13g2_tie"):
        group = "ties"
    elif re.match(r"sg13g2_s?df", cell):
        group = "flops"
    else:
        group = "logic"
    groups[group][0] += int(count)
    groups[group][1] += float(area)

# Print the table, with logic including flops and clock gates
print(f"{'group':<10}{'cells':>10}{'area um2':>14}")
for group, (count, area) in groups.items():
    print(f"{group:<10}{count:>10}{area:>14.0f}")
cells = sum(groups[group][0] for group in ("logic", "flops"))
area = sum(groups[group][1] for group in ("logic", "flops", "ties"))
print(f"Logic cells (flops included, buffers and ties apart): {cells}")
print(f"Standard-cell area without buffers: {area:.0f} um2")
print(f"Standard-cell area with buffers: {area + groups['buffers'][1]:.0f} um2")
