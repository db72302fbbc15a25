#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Global-route congestion by region, with a map
# ============================================================================
"""Reads the global router's congestion report, counts the gcells over their
adjusted capacity in each floorplan region and draws them over the macros."""

import argparse
import os
import re
import sys

import numpy

from check_floorplan import Failure, read_def, read_lef_sizes, read_settings, component_box
from ir_map import write_png
from region_density import EAST_COLUMN, WEST_COLUMN, column_boxes, inside, regions

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - "
                   r"\(([\d.]+), ([\d.]+)\)")


def read_report(path):
    text = open(path).read()
    entries = [tuple(float(value) for value in match.groups()) for match in ENTRY.finditer(text)]
    if text.count("violation type:") != len(entries):
        raise Failure(f"{path}: {text.count('violation type:')} entries, {len(entries)} parsed")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes = read_lef_sizes([os.path.join(platform, name) for name in os.listdir(platform)
                            if name.endswith(".lef")])
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    entries = read_report(args.report)

    # Regions as the density report draws them
    dbu = design["dbu"]
    row_height = sizes["CoreSite"][1]
    rows = [[float(r[3]) / dbu, float(r[4]) / dbu,
             float(r[3]) / dbu + int(r[7]) * float(r[11]) / dbu, float(r[4]) / dbu + row_height]
            for r in design["rows"]]
    if not rows:
        raise Failure("no rows in the DEF")
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    west = column_boxes(design, sizes, WEST_COLUMN)
    east = column_boxes(design, sizes, EAST_COLUMN)
    plan = regions(core, settings, west, east)

    counts = {name: [0, 0.0] for name, _ in plan}
    counts["elsewhere"] = [0, 0.0]
    for capacity, usage, congestion, x0, y0, x1, y1 in entries:
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        region = next((name for name, boxes in plan if any(inside(centre_x, centre_y, b) for b in boxes)),
                      "elsewhere")
        counts[region][0] += 1
        counts[region][1] = max(counts[region][1], usage / capacity if capacity else float("inf"))

    print(f"{'Region':<18} {'Gcells over':>11} {'Worst use':>10}")
    for name, (number, worst) in counts.items():
        print(f"{name:<18} {number:>11} {100 * worst:>9.0f}%")

    # Map: macros grey, congested gcells red by their use
    die = design["die"]
    width = int((die[2] - die[0]) / dbu / args.scale) + 1
    height = int((die[3] - die[1]) / dbu / args.scale) + 1
    image = numpy.full((height, width, 3), 255.0)

    def paint(box, value):
        left, right = int(box[0] / args.scale), int(box[2] / args.scale) + 1
        bottom, top = int(box[1] / args.scale), int(box[3] / args.scale) + 1
        image[height - top:height - bottom, left:right] = value

    paint(core, (235, 235, 235))
    for box in west + east:
        paint(box, (150, 150, 150))
    for _, boxes in plan:
        if _ == "Pin channels":
            for box in boxes:
                paint(box, (210, 225, 245))
    for capacity, usage, congestion, x0, y0, x1, y1 in entries:
        share = min(1.0, max(0.0, (usage / capacity - 1.0) / 0.3)) if capacity else 1.0
        paint([x0, y0, x1, y1], (255, 200 * (1 - share), 0))
    write_png(args.png, image)
    print(f"congestion_map: {len(entries)} gcells over capacity, map in {args.png}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        sys.exit(2)
