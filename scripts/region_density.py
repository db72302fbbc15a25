#!/usr/bin/env python3
# ============================================================================
# region_density.py  Placed density of the planned floorplan regions
# ============================================================================
"""Exits 2 when the regions cannot be derived from the DEF."""

import argparse
import os
import re
import sys

from check_floorplan import (EAST_COLUMN, WEST_COLUMN, Failure, component_box, read_def,
                             read_lef_sizes, read_settings)

PHYSICAL_ONLY = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "sg13g2_fill", "sg13g2_decap")


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
def column_boxes(design, sizes, members):
    boxes = []
    for member in members:
        found = [name for name, (master, *_) in design["components"].items()
                 if master.startswith("RM_IHPSG13") and re.search(rf"(^|[./]){member}[./]u_macro$", name)]
        if len(found) != 1:
            raise Failure(f"{member}: {len(found)} macros found")
        boxes.append(component_box(design, sizes, found[0]))
    return sorted(boxes, key=lambda box: box[1])


def pin_channels(boxes):
    """Gaps between the macro pairs of one column."""
    channels = []
    for lower, upper in zip(boxes, boxes[1:]):
        if upper[1] - lower[3] > 0.01:
            channels.append([min(lower[0], upper[0]), lower[3], max(lower[2], upper[2]), upper[1]])
    return channels


def regions(core, settings, west, east):
    """Rectangles of each region, derived from the core and the two macro columns."""
    x0, y0, x1, y1 = core
    share = float(settings["keepout_share"])
    band = float(settings["keepout_band"])
    notch_x = x0 + share * (x1 - x0) + band
    notch_y = y0 + share * (y1 - y0) + band
    west_x1 = max(box[2] for box in west)
    west_y0, west_y1 = west[0][1], west[-1][3]
    east_x0, east_x1 = min(box[0] for box in east), max(box[2] for box in east)
    east_y0, east_y1 = east[0][1], east[-1][3]
    return [
        ("AFE receive band", [[x0, notch_y, west_x1, west_y0]]),
        ("Middle column", [[west_x1, east_y0, east_x0, east_y1]]),
        ("South band", [[notch_x, y0, west_x1, notch_y], [west_x1, y0, x1, east_y0]]),
        ("North band", [[x0, west_y1, west_x1, y1], [west_x1, east_y1, x1, y1]]),
        ("East channel", [[east_x1, east_y0, x1, east_y1]]),
        ("Pin channels", pin_channels(west) + pin_channels(east)),
    ]


def intersection(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------
def measure(design, sizes, settings):
    dbu = design["dbu"]
    row_height = sizes["CoreSite"][1]
    rows = []
    for row in design["rows"]:
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        rows.append([x, y, x + int(row[7]) * float(row[11]) / dbu, y + row_height])
    if not rows:
        raise Failure("no rows in the DEF")
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    plan = regions(core, settings, column_boxes(design, sizes, WEST_COLUMN), column_boxes(design, sizes, EAST_COLUMN))

    table = {name: {"cells": 0, "cell_area": 0.0,
                    "row_area": sum(intersection(row, box) for row in rows for box in boxes)}
             for name, boxes in plan}
    elsewhere = {"cells": 0, "cell_area": 0.0}
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or not master.startswith("sg13g2_") or master.startswith(PHYSICAL_ONLY):
            continue
        box = component_box(design, sizes, name)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        area = (box[2] - box[0]) * (box[3] - box[1])
        entry = next((table[region] for region, boxes in plan
                      if any(inside(centre_x, centre_y, b) for b in boxes)), elsewhere)
        entry["cells"] += 1
        entry["cell_area"] += area
    return table, elsewhere


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
             "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]
    try:
        sizes = read_lef_sizes(lefs)
        settings = read_settings(arguments.settings)
        table, elsewhere = measure(read_def(arguments.def_file), sizes, settings)
    except (OSError, KeyError, ValueError, IndexError, Failure) as error:
        print(f"region_density: cannot report {arguments.def_file}: {error!r}")
        return 2

    utilization = float(settings["utilization"])
    print(f"{'Region':<18} {'Cells':>7} {'Cell area':>10} {'Row area':>9} {'Density':>8} "
          f"{'At ' + format(100 * utilization, '.0f') + ' %':>8}")
    print(f"{'':<18} {'':>7} {'(mm2)':>10} {'(mm2)':>9} {'(%)':>8} {'(mm2)':>8}")
    for name, entry in list(table.items()) + [("Elsewhere", dict(elsewhere, row_area=0.0))]:
        if name == "Elsewhere" and not entry["cells"]:
            continue
        density = f"{100 * entry['cell_area'] / entry['row_area']:.1f}" if entry["row_area"] else "-"
        print(f"{name:<18} {entry['cells']:>7} {entry['cell_area'] / 1e6:>10.3f} {entry['row_area'] / 1e6:>9.3f} "
              f"{density:>8} {entry['cell_area'] / utilization / 1e6:>8.3f}")
    empty = [name for name, entry in table.items() if entry["row_area"] == 0.0]
    if empty:
        print(f"region_density: no rows in {', '.join(empty)}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
