#!/usr/bin/env python3
"""Routing congestion summary"""

import argparse
import csv
import math
import sys


def read_macros(path):
    macros = []
    with open(path) as table:
        for line in table:
            name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
            macros.append((name, float(x0), float(y0), float(x1), float(y1)))
    return macros


def nearest_macro(x, y, macros):
    best = None
    for name, x0, y0, x1, y1 in macros:
        distance = math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))
        if best is None or distance < best[0]:
            side = "north" if y > y1 else "south" if y < y0 else "east" if x > x1 else "west"
            best = (distance, name, side)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", help="congestion map by routing cell, as the picture script writes it")
    parser.add_argument("--macros", required=True, help="macro boxes, as the picture script writes them")
    parser.add_argument("--halo", type=float, default=4.0)
    parser.add_argument("--worst", type=int, default=8)
    parser.add_argument("--count", type=int, default=13, help="macros that the layout holds")
    args = parser.parse_args()
    macros = read_macros(args.macros)
    if len(macros) != args.count:
        print(f"congestion: FAIL {args.macros} lists {len(macros)} macros, not {args.count}")
        return 1

    # read the cells of the map, without those under a macro and its halo
    cells = []
    covered = 0
    with open(args.csv) as table:
        for row in csv.DictReader(table):
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(mx0 - args.halo <= x <= mx1 + args.halo and my0 - args.halo <= y <= my1 + args.halo
                   for _, mx0, my0, mx1, my1 in macros):
                covered += 1
                continue
            cells.append((float(row["value (%)"]), x, y))
    if not cells:
        print(f"congestion: FAIL {args.csv} holds no routing cells outside the macros")
        return 1
    print(f"congestion: {len(cells)} routing cells outside the macros read from {args.csv} ({covered} under macros left out)")

    # count the cells above each level
    for level in (50, 70, 80, 90, 100):
        count = sum(1 for cell in cells if cell[0] > level)
        print(f"congestion: {count} cells ({100.0 * count / len(cells):.2f}%) above {level}% of their capacity")

    # list the worst cells with their centres and the nearest macro
    cells.sort(reverse=True)
    for value, x, y in cells[:args.worst]:
        distance, name, side = nearest_macro(x, y, macros)
        print(f"congestion: {value:6.1f}% at ({x:.1f}, {y:.1f}) um, {distance:.0f} um {side} of {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
