#!/usr/bin/env python3
"""Fit the wire capacitance of each routing layer to an extraction.

Reads the routed DEF and an extracted SPEF of the same design, sums each net's wire length on
Metal2 to Metal5 from the DEF's routed segments, and fits each layer's capacitance per um by
least squares to the nets' total capacitance in the SPEF. Writes the layer parasitics file that
the flow reads (LAYER_PARASITICS_FILE): the kit's setRC.tcl, then set_layer_rc with each layer's
resistance from that file and the fitted capacitance. set_layer_rc without -resistance sets the
resistance to zero, so each line carries both.

usage: scripts/fit_layer_rc.py SETRC.tcl DEF SPEF OUT.tcl RUN
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# The flow's corners with sign-off's capacitance factors on its nominal extraction rules
CORNERS = [("slow", 1.12), ("fast", 0.88)]
# Sign-off's via resistance in kohm (20 ohm a cut on Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2)
VIAS = [("Via1", "0.020"), ("Via2", "0.020"), ("Via3", "0.020"), ("Via4", "0.020"),
        ("TopVia1", "0.004"), ("TopVia2", "0.0022")]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(?:\S+\s+)?(\(.*)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lengths(path):
    """Per-net wire length (um) on each layer of LAYERS."""
    lengths = {}
    units = None
    in_nets = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                continue
            match = SEGMENT.match(text)
            if not match or net is None or match.group(1) not in LAYERS:
                continue
            index = LAYERS.index(match.group(1))
            last_x = last_y = None
            for x, y in POINT.findall(match.group(2)):
                x = last_x if x == "*" else float(x)
                y = last_y if y == "*" else float(y)
                if last_x is not None:
                    lengths[net][index] += abs(x - last_x) + abs(y - last_y)
                last_x, last_y = x, y
    if units is None or not in_nets:
        fail(f"{path} has no UNITS or no NETS section")
    return {net: [value / units for value in values] for net, values in lengths.items()}


def read_caps(path):
    """Total capacitance (pF) of each net in the SPEF."""
    names = {}
    caps = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif line.startswith("*D_NET"):
                fields = line.split()
                caps[fields[1]] = float(fields[2])
            elif line.startswith("*") and line[1:2].isdigit() and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name.replace("\\", "")
    if unit != ["1", "PF"]:
        fail(f"{path}: capacitance unit {unit}, expected 1 PF")
    return {names.get(key, key): cap for key, cap in caps.items()}


def read_resistances(path):
    """Each routing layer's resistance (kohm/um) in the kit's setRC.tcl."""
    found = {}
    with open(path) as setrc:
        for line in setrc:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                found[match.group(1)] = match.group(2)
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        fail(f"{path} gives no resistance for {missing}")
    return found


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[-1])
    setrc_path, def_path, spef_path, out_path, run = sys.argv[1:]
    resistances = read_resistances(setrc_path)
    lengths = read_lengths(def_path)
    caps = read_caps(spef_path)
    rows, totals = [], []
    for net, cap in caps.items():
        length = lengths.get(net)
        if length is None or sum(length) < 50.0:
            continue
        rows.append(length)
        totals.append(cap)
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets of 50 um or more matched between {def_path} and {spef_path}")
    matrix = np.array(rows)
    caps_pf = np.array(totals)
    fit, _, rank, _ = np.linalg.lstsq(matrix, caps_pf, rcond=None)
    if rank != len(LAYERS) or any(value <= 0 for value in fit):
        fail(f"fit of rank {rank} with capacitances {fit}")
    ratio = float(np.median(caps_pf / (matrix @ fit)))
    metres = matrix.sum(axis=0) / 1e6
    weights = metres / metres.sum()
    wire_c = float(weights @ fit)
    wire_r = float(sum(w * float(resistances[layer]) for w, layer in zip(weights, LAYERS)))
    with open(out_path, "w") as out:
        out.write("# Layer parasitics of the flow (LAYER_PARASITICS_FILE)\n")
        out.write(f"# Generated by scripts/fit_layer_rc.py from the routed DEF and the extraction of {run}:\n")
        out.write(f"# {len(rows)} nets of 50 um or more, median extraction over fit {ratio:.3f}.\n")
        out.write("# The kit's setRC.tcl first, then for each flow corner: each routing layer with the kit's\n")
        out.write("# resistance (kohm/um) and the fitted capacitance (pF/um) times the corner's factor, the\n")
        out.write("# placement estimate (set_wire_rc) as the fit's length-weighted mean, and the via resistance\n")
        out.write("# that sign-off's extraction uses. Sign-off extracts with nominal rules and times its slow corner\n")
        out.write("# at max RC (capacitance times 1.12) and its fast corner at min RC (times 0.88).\n")
        out.write("source $::env(PLATFORM_DIR)/setRC.tcl\n")
        for layer, length in zip(LAYERS, metres):
            out.write(f"# {layer}: {length:.3f} m of wire in the fit\n")
        for corner, factor in CORNERS:
            out.write(f"# Corner {corner}: capacitance times {factor}\n")
            for layer, value in zip(LAYERS, fit):
                out.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistances[layer]} "
                          f"-capacitance {value * factor:.5E}\n")
            for kind in ("-signal", "-clock"):
                out.write(f"set_wire_rc -corner {corner} {kind} -resistance {wire_r:.5E} "
                          f"-capacitance {wire_c * factor:.5E}\n")
            for via, kohm in VIAS:
                out.write(f"set_layer_rc -corner {corner} -via {via} -resistance {kohm}\n")
    print(f"{len(rows)} nets fitted, median extraction over fit {ratio:.3f}")
    for layer, value in zip(LAYERS, fit):
        print(f"  {layer}: {value * 1e3:.4f} fF/um")
    print(f"wrote {out_path}")


if __name__ == "__main__":
    main()
