#!/usr/bin/env python3
"""Cell area by kind"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Kinds by the instance names that each step of the flow gives its cells, first match wins.
KINDS = [
    ("spares", r"^spare_"),
    ("hold", r"^hold\d"),
    ("tree", r"^(clk_|clkbuf_|clkload|clk\w*_pad|delaybuf_)"),
    ("repair", r"^(rebuffer|fanout|load_slew|split|input\d|output\d|wire\d|max_length|place\d|ANTENNA|antenna|"
               r"scan_in_buffer|scan_out_buffer|remap|max_cap|max_slew|tie_|gate_|buffer\d)"),
]
SKIPPED = r"^sg13g2_(fill|decap)"


def fail(text):
    print(f"cell area: FAIL {text}", flush=True)
    sys.exit(1)


def read_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*\n(.*?)\barea\s*:\s*([0-9.]+)", text, re.S):
            areas[match.group(1)] = float(match.group(3))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of a layout")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their areas")
    parser.add_argument("--json", help="write the table here as well")
    args = parser.parse_args()
    areas = read_areas([args.liberty])
    if not areas:
        fail(f"no cell areas in {args.liberty}")

    # sum each kind's area over the netlist's standard cells
    text = Path(args.netlist).read_text()
    totals = collections.Counter()
    counts = collections.Counter()
    unknown = set()
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if re.match(SKIPPED, master):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        name = name.lstrip("\\")
        kind = next((kind for kind, pattern in KINDS if re.match(pattern, name)), "logic")
        totals[kind] += areas[master]
        counts[kind] += 1
    if unknown:
        fail(f"no area for {', '.join(sorted(unknown))}")
    if not counts:
        fail(f"no standard cells read from {args.netlist}")

    # print the table
    total = sum(totals.values())
    print(f"cell area: {args.netlist}, fillers and decaps left out")
    print(f"{'kind':10s} {'cells':>7s} {'area_um2':>12s} {'share':>7s}")
    for kind in ["logic", "hold", "tree", "repair", "spares"]:
        print(f"{kind:10s} {counts[kind]:7d} {totals[kind]:12.0f} {100.0 * totals[kind] / total:6.1f}%")
    print(f"{'all':10s} {sum(counts.values()):7d} {total:12.0f}")
    if args.json:
        Path(args.json).write_text(json.dumps({kind: {"cells": counts[kind], "area_um2": totals[kind]}
                                               for kind in totals}, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
