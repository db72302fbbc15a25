#!/usr/bin/env python3
# ============================================================================
# clock_map.py  Core clock distribution map and level histogram
# ============================================================================

import argparse
import collections
import sys

import numpy

from check_floorplan import component_box, read_def, read_lef_outputs, read_lef_sizes
from ir_map import write_png

PLATFORM_LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
                 "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]

# Planned stages by name, drawn with the wires from each to its loads
STAGES = [("clock_core_trunk_", (220, 40, 30), 9), ("clock_core_branch_", (245, 140, 40), 8),
          ("clock_core_region_", (130, 30, 150), 8), ("clock_core_split_", (200, 90, 200), 5),
          ("clock_core_divider_", (0, 0, 0), 5)]

PASSING = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_slgcp_", "sg13g2_mux2_",
           "sg13g2_IOPadIn")


def clock_levels(design, outputs, root):
    """Cells from the root cell to each register clock pin, through buffers,
    inverters, delay cells, clock gates and muxes."""
    driven = collections.defaultdict(list)
    output_net = {}
    for net, pins in design["connections"].items():
        for instance, pin in pins:
            master = design["components"].get(instance, ("",))[0]
            if pin in outputs.get(master, ()):
                output_net[instance] = net
            else:
                driven[net].append((instance, pin, master))
    if root not in output_net:
        sys.exit(f"clock_map: {root} drives no net")
    levels = collections.Counter()
    cells = collections.Counter()
    seen = {root}
    frontier = [(output_net[root], 1)]
    while frontier:
        net, level = frontier.pop()
        for instance, pin, master in driven[net]:
            if master.startswith(("sg13g2_sdf", "sg13g2_df")) and pin == "CLK":
                levels[level] += 1
            elif master.startswith(PASSING) and pin in ("A", "CLK", "A0", "A1") and instance not in seen:
                seen.add(instance)
                cells[master] += 1
                if instance in output_net:
                    frontier.append((output_net[instance], level + 1))
    return levels, cells


def draw_line(image, start, end, rgb):
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    xs = numpy.linspace(start[0], end[0], steps).round().astype(int)
    ys = numpy.linspace(start[1], end[1], steps).round().astype(int)
    keep = (xs >= 0) & (xs < image.shape[1]) & (ys >= 0) & (ys < image.shape[0])
    image[ys[keep], xs[keep]] = rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="clock tree stage or routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--root", default="u_pad_clk_core", help="clock pad instance")
    parser.add_argument("--png", help="map of the planned stages over the macros")
    parser.add_argument("--scale", type=float, default=2.5, help="microns per pixel")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    lefs = [f"{arguments.lef_dir}/{name}" for name in PLATFORM_LEFS]
    sizes = read_lef_sizes(lefs)
    outputs = read_lef_outputs(lefs)
    if arguments.root not in design["components"]:
        sys.exit(f"clock_map: no instance {arguments.root} in {arguments.def_file}")

    levels, cells = clock_levels(design, outputs, arguments.root)
    if not levels:
        sys.exit("clock_map: no register clock pin below the root")
    total = sum(levels.values())
    mean = sum(level * count for level, count in levels.items()) / total
    print(f"clock_map: {total} register clock pins below {arguments.root}, "
          f"levels {min(levels)} to {max(levels)}, mean {mean:.2f} (root cell counted)")
    for level in sorted(levels):
        print(f"clock_map: level {level:3d} {levels[level]:7d}")
    for master, count in sorted(cells.items()):
        print(f"clock_map: cell {master:24s} {count:6d}")

    if not arguments.png:
        return
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width = int((die[2] - die[0]) / arguments.scale) + 1
    height = int((die[3] - die[1]) / arguments.scale) + 1
    image = numpy.full((height, width, 3), 255, numpy.uint8)

    def pixel(x, y):
        return ((x - die[0]) / arguments.scale, (die[3] - y) / arguments.scale)

    def centre(name):
        box = component_box(design, sizes, name)
        return pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def square(point, half, rgb):
        x, y = int(point[0]), int(point[1])
        image[max(y - half, 0):y + half + 1, max(x - half, 0):x + half + 1] = rgb

    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master not in sizes:
            continue
        if master.startswith("RM_IHPSG13"):
            box = component_box(design, sizes, name)
            x0, y1 = pixel(box[0], box[1])
            x1, y0 = pixel(box[2], box[3])
            image[int(y0):int(y1) + 1, int(x0):int(x1) + 1] = (205, 205, 205)
        elif master == "sg13g2_slgcp_1" or name.startswith(("clock_core_pre_", "clock_core_middle_")):
            square(centre(name), 1, (60, 140, 210))

    net_of = {}
    for net, pins in design["connections"].items():
        for instance, pin in pins:
            master = design["components"].get(instance, ("",))[0]
            if pin in outputs.get(master, ()):
                net_of[instance] = net
    drawn = collections.Counter()
    for prefix, rgb, half in [("", (0, 0, 0), 0)] + STAGES:
        for name in design["components"]:
            if not prefix or not name.startswith(prefix) or name not in net_of:
                continue
            start = centre(name)
            for instance, pin in design["connections"][net_of[name]]:
                if instance != name and instance in design["components"] \
                        and design["components"][instance][1] is not None:
                    draw_line(image, start, centre(instance), rgb)
            drawn[prefix] += 1
    for prefix, rgb, half in STAGES:
        for name in design["components"]:
            if name.startswith(prefix):
                square(centre(name), half, rgb)
    square(centre(arguments.root), 10, (20, 160, 60))
    write_png(arguments.png, image)
    print("clock_map: drew " + ", ".join(f"{count} {prefix.rstrip('_')}" for prefix, count in drawn.items())
          + f" into {arguments.png}")


if __name__ == "__main__":
    main()
