#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Map of the spares that a metal-only patch used
# ============================================================================

import argparse
import re
import sys

import numpy

from check_floorplan import component_box, read_def, read_lef_sizes
from ir_map import write_png

PLATFORM_LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
                 "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
LAYER_COLOURS = {"Metal1": (60, 160, 60), "Metal2": (30, 90, 220), "Metal3": (0, 170, 170),
                 "Metal4": (200, 120, 0), "Metal5": (150, 60, 190)}


# Wire segments of the named nets, as (layer, x0, y0, x1, y1) in microns
def read_wires(path, names):
    segments = []
    units = 1000.0
    current = None
    inside = False
    layer = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS "):
            inside = True
            continue
        elif line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
            continue
        if current not in names:
            continue
        match = re.match(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+(.*)", stripped)
        if not match:
            continue
        layer = match.group(1)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            points.append((px, py))
        for first, second in zip(points, points[1:]):
            segments.append((layer, first[0], first[1], second[0], second[1]))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--report", required=True, help="spare report of the patch")
    parser.add_argument("--nets", required=True, help="nets that the patch touched")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="microns per pixel")
    parser.add_argument("--margin", type=float, default=80.0, help="microns around the used spares")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    sizes = read_lef_sizes([f"{arguments.lef_dir}/{name}" for name in PLATFORM_LEFS])
    used = set()
    for line in open(arguments.report):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "spare":
            used.add(fields[1])
        elif fields and fields[0] == "register":
            used.add(fields[2])
    if not used:
        sys.exit("spare_map: no used spares in the report")
    names = {line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()}
    wires = read_wires(arguments.def_file, names)
    if not wires:
        sys.exit("spare_map: no wires of the touched nets in the DEF")

    boxes = {name: component_box(design, sizes, name) for name in used}
    xs = [box[0] for box in boxes.values()] + [box[2] for box in boxes.values()]
    ys = [box[1] for box in boxes.values()] + [box[3] for box in boxes.values()]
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

    # Release cells light grey, free spares dark grey, used spares red, and
    # the touched nets' wires coloured by layer
    spare = re.compile(r"^spare_\d+_")
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        box = component_box(design, sizes, name)
        if box[2] < left or box[0] > right or box[3] < bottom or box[1] > top:
            continue
        if master.startswith("RM_IHPSG13"):
            paint(box, (150, 150, 150))
        elif spare.match(name) and name not in used:
            paint(box, (110, 110, 110))
        elif name not in used:
            paint(box, (228, 228, 228))
    width_um = 0.6 * arguments.scale
    for layer, x0, y0, x1, y1 in wires:
        paint([min(x0, x1) - width_um, min(y0, y1) - width_um, max(x0, x1) + width_um, max(y0, y1) + width_um],
              LAYER_COLOURS.get(layer, (0, 0, 0)))
    for name, box in boxes.items():
        paint([box[0] - 2, box[1] - 2, box[2] + 2, box[3] + 2], (220, 30, 30))
    write_png(arguments.png, image)
    print(f"spare_map: {len(used)} used spares (red), {len(wires)} wire segments of {len(names)} nets, "
          f"window {left:.0f} {bottom:.0f} {right:.0f} {top:.0f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
