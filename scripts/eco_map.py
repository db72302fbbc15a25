#!/usr/bin/env python3
# ============================================================================
# eco_map.py  Map of the cells that a patch added and removed
# ============================================================================

import argparse
import sys

import numpy

from check_floorplan import component_box, read_def, read_lef_sizes
from ir_map import write_png

PLATFORM_LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
                 "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]


def read_cells(path):
    cells = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"eco_map: unparsed line in {path}: {line.strip()}")
        name, master, x, y = fields
        cells.append((name, master, float(x), float(y)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--added", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="microns per pixel")
    parser.add_argument("--margin", type=float, default=60.0, help="microns around the changed cells")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    sizes = read_lef_sizes([f"{arguments.lef_dir}/{name}" for name in PLATFORM_LEFS])
    added = [cell for cell in read_cells(arguments.added) if not cell[1].startswith("sg13g2_fill")]
    removed = read_cells(arguments.removed)
    if not added:
        sys.exit("eco_map: no added cells")

    # Window around every changed cell
    xs = [cell[2] for cell in added + removed]
    ys = [cell[3] for cell in added + removed]
    left, bottom = min(xs) - arguments.margin, min(ys) - arguments.margin
    right, top = max(xs) + arguments.margin, max(ys) + arguments.margin
    width = int((right - left) / arguments.scale) + 1
    height = int((top - bottom) / arguments.scale) + 1
    image = numpy.full((height, width, 3), 255, numpy.uint8)

    def paint(box, rgb):
        x0 = int((box[0] - left) / arguments.scale)
        x1 = int((box[2] - left) / arguments.scale) + 1
        y0 = int((top - box[3]) / arguments.scale)
        y1 = int((top - box[1]) / arguments.scale) + 1
        x0, x1 = max(x0, 0), min(x1, width)
        y0, y1 = max(y0, 0), min(y1, height)
        if x0 < x1 and y0 < y1:
            image[y0:y1, x0:x1] = rgb

    # Memories and pads grey, release cells light grey, patch cells on top
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            continue
        box = component_box(design, sizes, name)
        if box[2] < left or box[0] > right or box[3] < bottom or box[1] > top:
            continue
        if master.startswith("RM_IHPSG13") or master.startswith("sg13g2_IOPad"):
            paint(box, (150, 150, 150))
        elif not master.startswith("sg13g2_fill"):
            paint(box, (225, 225, 225))
    dot = 1.5 * arguments.scale
    for name, master, x, y in removed:
        paint([x - dot, y - dot, x + dot, y + dot], (30, 90, 220))
    for name, master, x, y in added:
        paint([x - dot, y - dot, x + dot, y + dot], (220, 30, 30))
    write_png(arguments.png, image)
    print(f"eco_map: {len(added)} added (red) and {len(removed)} removed (blue) cells, "
          f"window {left:.0f} {bottom:.0f} {right:.0f} {top:.0f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
