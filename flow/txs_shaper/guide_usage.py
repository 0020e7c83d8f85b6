#!/usr/bin/env python3
"""Routing use of the top by part of the floorplan, from global-route guides.

Usage: guide_usage.py FLOORPLAN_LOG GUIDE_FILE

Reads the partitions' outlines and the strip fences from the floorplan
stage's log, and the guides that global routing wrote (one box a line:
x0 y0 x1 y1 layer, in database units, under each net's name). Each guide box
counts one wire in every gcell that it covers on its layer. A gcell's
capacity on a layer is its tracks less the global router's adjustment for
that layer, as global_route.tcl sets it.
Prints, for each part (strips, bands, row channel, spine, column channels),
the mean use and the overflow of the horizontal and vertical layers, and the
nets whose guides are longest, which show the router's detours. Any line
that it cannot read stops it with an error.
"""
import re
import sys
from collections import Counter

import numpy

GCELL = 570  # database units, as the global router's log gives
DBU = 1000
ADJUSTMENT = {"M2": 0.6, "M3": 0.5, "M4": 0.2, "M5": 0.05, "M6": 0.1, "M7": 0.05}
PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_floorplan(path):
    partitions = []
    strips = {}
    die = None
    with open(path) as log:
        for line in log:
            m = re.match(r"floorplan: die ([\d.]+) x ([\d.]+) um", line)
            if m:
                die = (float(m.group(1)), float(m.group(2)))
            m = re.match(r"floorplan: (u_preeq_\d+)\s+\S+\s+at \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\)", line)
            if m:
                partitions.append(tuple(float(m.group(i)) for i in range(2, 6)))
            m = re.match(r"floorplan: (west|east)_strip from ([\d.]+) to ([\d.]+) um", line)
            if m:
                strips[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    if die is None or len(partitions) != 8 or len(strips) != 2:
        sys.exit(f"guide_usage: {path} lacks the die, eight partitions or two strips")
    return die, partitions, strips


def parts_of(die, partitions):
    width, height = die
    west = sorted({p[0] for p in partitions})
    east = sorted({p[2] for p in partitions})
    south = min(p[1] for p in partitions)
    north = max(p[3] for p in partitions)
    lower_top = min(p[3] for p in partitions)
    upper_bottom = max(p[1] for p in partitions)
    return {
        "west strip": (0, west[0], 0, height),
        "east strip": (east[3], width, 0, height),
        "south band": (west[0], east[3], 0, south),
        "north band": (west[0], east[3], north, height),
        "row channel": (west[0], east[3], lower_top, upper_bottom),
        "spine": (east[1], west[2], south, north),
        "west column channel": (east[0], west[1], south, north),
        "east column channel": (east[2], west[3], south, north),
    }, (lower_top, upper_bottom)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    die, partitions, _ = read_floorplan(sys.argv[1])
    columns = int(die[0] * DBU) // GCELL + 1
    rows = int(die[1] * DBU) // GCELL + 1
    use = {layer: numpy.zeros((rows, columns)) for layer in PITCH}
    length = Counter()
    net = None
    with open(sys.argv[2]) as guides:
        for number, line in enumerate(guides, 1):
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 1:
                continue
            elif len(fields) == 5 and fields[4] == "M1":
                continue
            elif len(fields) == 5 and fields[4] in PITCH:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                use[fields[4]][y0 // GCELL:max(y1 // GCELL, y0 // GCELL + 1),
                               x0 // GCELL:max(x1 // GCELL, x0 // GCELL + 1)] += 1
                length[net] += max(x1 - x0, y1 - y0) / DBU - GCELL / DBU
            else:
                sys.exit(f"guide_usage: {sys.argv[2]} line {number} is not a guide: {line.strip()}")
    if not length:
        sys.exit(f"guide_usage: {sys.argv[2]} holds no guides")
    capacity = {layer: GCELL / PITCH[layer] * (1 - ADJUSTMENT[layer]) for layer in PITCH}
    horizontal = sum(use[layer] for layer in HORIZONTAL)
    vertical = sum(use[layer] for layer in VERTICAL)
    h_capacity = sum(capacity[layer] for layer in HORIZONTAL)
    v_capacity = sum(capacity[layer] for layer in VERTICAL)
    parts, (lower_top, upper_bottom) = parts_of(die, partitions)
    ys, xs = numpy.mgrid[0:rows, 0:columns]
    y = (ys + 0.5) * GCELL / DBU
    x = (xs + 0.5) * GCELL / DBU
    in_row_channel = (y >= lower_top) & (y < upper_bottom)
    print(f"{'part':20s} {'gcells':>7s} {'h use':>7s} {'h over':>8s} {'v use':>7s} {'v over':>8s}")
    for name, (x0, x1, y0, y1) in parts.items():
        mask = (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
        if name in ("spine", "west column channel", "east column channel"):
            mask &= ~in_row_channel
        h_over = numpy.clip(horizontal - h_capacity, 0, None)[mask].sum()
        v_over = numpy.clip(vertical - v_capacity, 0, None)[mask].sum()
        print(f"{name:20s} {mask.sum():7d} {horizontal[mask].mean() / h_capacity * 100:6.1f}% {h_over:8.0f}"
              f" {vertical[mask].mean() / v_capacity * 100:6.1f}% {v_over:8.0f}")
    print(f"{'whole die':20s} {rows * columns:7d} {'':7s} {numpy.clip(horizontal - h_capacity, 0, None).sum():8.0f}"
          f" {'':7s} {numpy.clip(vertical - v_capacity, 0, None).sum():8.0f}")
    lengths = sorted(length.values(), reverse=True)
    print(f"nets {len(lengths)}, guide length {sum(lengths):.0f} um, over 400 um {sum(1 for v in lengths if v > 400)},"
          f" over 600 um {sum(1 for v in lengths if v > 600)}")
    for name, value in length.most_common(5):
        print(f"  {name} {value:.0f} um")


if __name__ == "__main__":
    main()
