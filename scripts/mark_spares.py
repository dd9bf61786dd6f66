#!/usr/bin/env python3
"""Mark the spare clusters on a layout picture drawn at a known scale around the die."""

import argparse
import csv
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clusters", required=True, help="cluster centres from the spare report (TSV)")
    parser.add_argument("--die", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--um-per-pixel", type=float, default=2.0, help="scale of the picture")
    parser.add_argument("picture")
    parser.add_argument("marked")
    arguments = parser.parse_args()

    # The picture holds the die centred with an even margin; find it from the picture's size.
    size = subprocess.run(["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True)
    if size.returncode != 0:
        print(f"mark_spares: FAIL cannot read {arguments.picture}: {size.stderr.strip()}")
        return 1
    width, height = (int(value) for value in size.stdout.split())
    die_width, die_height = arguments.die
    margin_x = (width - die_width / arguments.um_per_pixel) / 2.0
    margin_y = (height - die_height / arguments.um_per_pixel) / 2.0
    if margin_x < 0 or margin_y < 0 or abs(margin_x - margin_y) > 2.0:
        print(f"mark_spares: FAIL a {width} x {height} picture does not hold a {die_width} x {die_height} um die "
              f"at {arguments.um_per_pixel} um a pixel")
        return 1

    with open(arguments.clusters) as table:
        clusters = list(csv.DictReader(table, delimiter="\t"))
    if not clusters:
        print(f"mark_spares: FAIL no cluster in {arguments.clusters}")
        return 1
    radius = 20.0 / arguments.um_per_pixel
    draw = []
    for cluster in clusters:
        x = margin_x + float(cluster["x_um"]) / arguments.um_per_pixel
        y = height - margin_y - float(cluster["y_um"]) / arguments.um_per_pixel
        draw.append(f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}")
    result = subprocess.run(["convert", arguments.picture, "-fill", "none", "-stroke", "white", "-strokewidth", "4",
                             "-draw", " ".join(draw), arguments.marked], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"mark_spares: FAIL convert: {result.stderr.strip()}")
        return 1
    print(f"mark_spares: {len(clusters)} clusters marked on {arguments.marked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
