#!/usr/bin/env python3
"""Fits the extracted wire capacitance of a routed layout to its wire lengths by layer.

usage: scripts/layer_cap_fit.py DEF SPEF

Reads the routed wires of every net from the DEF and the total capacitance of each net from the SPEF (written
with PIN_CAP NONE, so the totals are wire capacitance), and prints the least-squares capacitance per um of Metal2
to Metal5 over the nets of at least 50 um, beside the platform's estimate values. The layer capacitances in
flow/grt_pre.tcl come from this script's output on a run named there. Exits 1 on a file it cannot read or on
fewer than 100 nets to fit.
"""
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4, "Metal5": 8.57431e-05}


def spef_totals(path):
    names = {}
    totals = {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[names.get(fields[1], fields[1])] = float(fields[2])
    return totals


def def_lengths(path):
    lengths = {}
    dbu = None
    in_nets = False
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                lengths[net] = {}
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)", text)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            previous = None
            total = 0
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                if previous is None:
                    previous = [int(x), int(y)]
                    continue
                nx = previous[0] if x == "*" else int(x)
                ny = previous[1] if y == "*" else int(y)
                total += abs(nx - previous[0]) + abs(ny - previous[1])
                previous = [nx, ny]
            lengths[net][layer] = lengths[net].get(layer, 0.0) + total
    if dbu is None:
        raise ValueError("no UNITS DISTANCE MICRONS line in " + path)
    return {net: {layer: value / dbu for layer, value in layers.items()} for net, layers in lengths.items()}


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        totals = spef_totals(sys.argv[2])
        lengths = def_lengths(sys.argv[1])
    except (OSError, ValueError) as error:
        print("FAIL", error)
        return 1
    rows = []
    caps = []
    for net, layers in lengths.items():
        if sum(layers.values()) < 50 or net not in totals:
            continue
        rows.append([layers.get(layer, 0.0) for layer in LAYERS])
        caps.append(totals[net])
    if len(rows) < 100:
        print(f"FAIL only {len(rows)} nets of 50 um or more found in both files")
        return 1
    fit, _, _, _ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(caps), rcond=None)
    print(f"nets fitted: {len(rows)}")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer}: {value * 1e3:.4f} fF/um extracted, {PLATFORM[layer] * 1e3:.4f} fF/um in the platform's estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
