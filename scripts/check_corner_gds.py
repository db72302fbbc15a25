#!/usr/bin/env python3
# ============================================================================
# check_corner_gds.py  Empty southwest corner in the chip GDS
# ============================================================================
"""Exits 1 on any shape in the corner and 2 when the check cannot run."""

import argparse
import math
import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

from check_floorplan import read_lef_sizes, read_settings

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

# The DEF's die area and the kit's seal ring mark the die outline on these
# boundary layers. An outline that covers the whole die is passed over, and
# any smaller shape on them counts like any other.
DIE_OUTLINES = ((189, 4), (39, 4))


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Corner from the DEF and the settings
# ----------------------------------------------------------------------------
def read_def_header(path):
    """Design name, units, die and rows; the rows come before the components."""
    header = {"rows": []}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                header["design"] = words[1]
            elif words[0] == "UNITS":
                header["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                header["die"] = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] == "ROW":
                if len(words) < 12 or words[2] != "CoreSite" or words[6] != "DO" or words[8:11] != ["BY", "1", "STEP"]:
                    raise Failure(f"row not read: {line.strip()}")
                header["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif words[0] == "COMPONENTS":
                break
    for key in ("design", "units", "die"):
        if key not in header:
            raise Failure(f"no {key} in {path}")
    if not header["rows"]:
        raise Failure(f"no rows in {path}")
    return header


def corner_box(header, share, site_height):
    """keepout_share of the core's width and height, from the core's lower left corner, in DEF units."""
    rows = header["rows"]
    left = min(x for x, _, _ in rows)
    bottom = min(y for _, y, _ in rows)
    right = max(x + width for x, _, width in rows)
    top = max(y for _, y, _ in rows) + site_height * header["units"]
    return left, bottom, left + share * (right - left), bottom + share * (top - bottom), right - left, top - bottom


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.fullmatch(r"(\d+)/(\d+)", (source or "").strip())
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def read_top(path, design):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        raise Failure(f"cells referenced but not defined: {', '.join(ghosts[:10])}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise Failure(f"top cells {tops}, expected exactly {design}")
    return layout, layout.cell(design)


def corner_shapes(layout, top, box, die):
    """Polygons of every layer and datatype, flattened, that overlap the box with nonzero area."""
    found = {}
    outlines = 0
    texts = 0
    box_region = kdb.Region(box)
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        iterator = top.begin_shapes_rec_overlapping(layer_index, box)
        polygons = kdb.Region()
        polygons.merged_semantics = False
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                texts += 1
            elif shape.is_polygon() or shape.is_box() or shape.is_path():
                polygon = shape.polygon.transformed(iterator.trans())
                if key in DIE_OUTLINES and (kdb.Region(die) - kdb.Region(polygon)).is_empty():
                    outlines += 1
                else:
                    polygons.insert(polygon)
            iterator.next()
        inside = polygons.overlapping(box_region)
        if not inside.is_empty():
            found[key] = (inside.count(), (inside & box_region).area())
    return found, outlines, texts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="chip GDS with fill")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the core rows")
    parser.add_argument("--settings", required=True, help="layout settings with keepout_share")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        if "keepout_share" not in settings:
            raise Failure(f"no keepout_share in {arguments.settings}")
        share = float(settings["keepout_share"])
        sizes = read_lef_sizes([PLATFORM / "lef" / "sg13g2_stdcell.lef"])
        if "CoreSite" not in sizes:
            raise Failure("no CoreSite in the standard cell LEF")
        names = layer_names(PLATFORM / "sg13g2.lyp")
        header = read_def_header(arguments.def_file)
        *corner, core_width, core_height = corner_box(header, share, sizes["CoreSite"][1])
        layout, top = read_top(arguments.gds, header["design"])

        # DEF units to layout units, rounded outward
        scale = 1.0 / header["units"] / layout.dbu
        box = kdb.Box(math.floor(corner[0] * scale + 1e-6), math.floor(corner[1] * scale + 1e-6),
                      math.ceil(corner[2] * scale - 1e-6), math.ceil(corner[3] * scale - 1e-6))
        die = kdb.Box(*(int(round(value * scale)) for value in header["die"]))
        if not top.bbox().contains(box.p1) or not top.bbox().contains(box.p2):
            raise Failure(f"the layout's extent {top.bbox().to_dtype(layout.dbu)} does not hold the corner")
        found, outlines, texts = corner_shapes(layout, top, box, die)
    except (OSError, KeyError, ValueError, IndexError, RuntimeError, ElementTree.ParseError, Failure) as error:
        print(f"check_corner_gds: CANNOT RUN on {arguments.gds}: {error}")
        return 2

    corner_area = box.area() * layout.dbu ** 2
    units = header["units"]
    print(f"check_corner_gds: {top.name}, core {core_width / units:.3f} x {core_height / units:.3f} um, "
          f"corner x {corner[0] / units:.3f} to {corner[2] / units:.3f} um, "
          f"y {corner[1] / units:.3f} to {corner[3] / units:.3f} um ({corner_area:.1f} um2)")
    print(f"check_corner_gds: {len(layout.layer_indexes())} layers and {layout.cells()} cells read, flattened")
    if outlines:
        print(f"check_corner_gds: {outlines} die outlines on boundary layers passed over")
    if texts:
        print(f"check_corner_gds: {texts} text labels in the corner, which have no area")
    for key in sorted(found):
        count, area = found[key]
        area *= layout.dbu ** 2
        name = names.get(key, "unnamed")
        print(f"check_corner_gds: VIOLATION {key[0]}/{key[1]} {name}: {count} shapes, "
              f"{area:.3f} um2 ({100 * area / corner_area:.2f}% of the corner)")
    shapes = sum(count for count, _ in found.values())
    print(f"check_corner_gds: {'FAIL' if found else 'PASS'} ({shapes} shapes on {len(found)} layers in the corner)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
