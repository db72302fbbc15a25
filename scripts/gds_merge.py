#!/usr/bin/env python3
# ============================================================================
# gds_merge.py  Chip GDS from the routed DEF, seal ring and fill
# ============================================================================

import argparse
import collections
import math
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as kdb

PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
KIT = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
LEF_FILES = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
             "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
GDS_FILES = ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds",
             "RM_IHPSG13_1P_512x64_c2_bm_bist.gds", "RM_IHPSG13_1P_64x64_c2_bm_bist.gds"]

# Fill by layer: drawing layer, shape and pitch in um, and the distance
# from a fill shape to the nearest drawn shape. A shape sits centred in its
# pitch, so half the difference of pitch and size is already clear on each
# side, and the keep-out is grown only by the rest. Metal gets a coarse pass
# and then a fine one between the wires, no narrower than the kit's 1 um
# fill width. Metal2 and Metal3, the sparsest layers over the logic, come
# 0.45 um from the wires (the kit's minimum is 0.42 um), with each pass
# fitted to each free area. Metal1, Metal4 and Metal5, whose
# densities pass with room, keep the wider distances of the earlier fill,
# which also keeps Metal4 and Metal5 clear of the 60% maximum. Activ and
# GatPoly fill overlap, as the kit's own filler draws them.
FILL_JOBS = [
    ("Metal1",    8,   (3.0, 3.0), (3.9, 3.9), (0.9, 0.9)),
    ("Metal1",    8,   (1.0, 1.0), (1.5, 1.5), (0.7, 0.7)),
    ("Metal2",    10,  (3.0, 3.0), (3.6, 3.6), (0.45, 0.45)),
    ("Metal2",    10,  (1.0, 1.0), (1.5, 1.5), (0.45, 0.45)),
    ("Metal3",    30,  (3.0, 3.0), (3.6, 3.6), (0.45, 0.45)),
    ("Metal3",    30,  (1.0, 1.0), (1.5, 1.5), (0.45, 0.45)),
    ("Metal4",    50,  (3.0, 3.0), (3.9, 3.9), (0.9, 0.9)),
    ("Metal4",    50,  (1.0, 1.0), (1.5, 1.5), (0.7, 0.7)),
    ("Metal5",    67,  (3.0, 3.0), (3.9, 3.9), (0.9, 0.9)),
    ("Metal5",    67,  (1.0, 1.0), (1.5, 1.5), (0.7, 0.7)),
    ("TopMetal1", 126, (5.0, 5.0), (8.0, 8.0), (4.5, 4.5)),
    ("TopMetal2", 134, (5.0, 5.0), (8.0, 8.0), (4.5, 4.5)),
    ("Activ",     1,   (3.4, 3.4), (5.0, 5.0), (1.9, 1.9)),
    ("GatPoly",   5,   (5.0, 1.4), (6.0, 2.5), (1.6, 1.65)),
]
# Layers whose fill is fitted to each free area rather than laid on one grid
# over the die.
FITTED = ("Metal2", "Metal3")

# The kit's I/O cells carry little Metal2 (about a tenth of their area in
# the signal pads, none in the fillers and corners) and no marker that
# keeps fill out, so Metal2 fill enters them, kept from their own shapes.
# Other layers keep out of the pads by the pads' outlines.
INTO_PADS = ("Metal2",)
IO_CELL = re.compile(r"sg13g2_(IOPad|Filler[0-9]|Corner)")
Placed = collections.namedtuple("Placed", "cell_index cplx_trans bbox")

# Wells and implants of a cell reach its outline, so every placed cell but
# the routed vias keeps the front-end fill out.
FRONT_END = ("Activ", "GatPoly")

# The SRAMs reach up to Metal4, so fill above them starts at Metal5, kept
# clear of their straps and the wires that cross them.
OVER_MEMORIES = ("Metal5", "TopMetal1", "TopMetal2")
FILL_DATATYPE = 22
TILE_UM = 500.0
BLOCK_UM = 20.0
SEAL_SPACE_UM = 5.0
SEALRING_OFFSET_UM = 45.0
GRID_UM = 0.005


def read_def(def_file):
    """The routed DEF with the kit's cell, pad and SRAM layouts in place of their abstracts."""
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(PLATFORM / "sg13g2.map")
    config.lef_files = [str(PLATFORM / "lef" / name) for name in LEF_FILES]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(PLATFORM / "gds" / name) for name in GDS_FILES]
    config.macro_resolution_mode = 2
    layout = kdb.Layout()
    layout.read(str(def_file), options)
    return layout


def check_cells(layout, top):
    """Every placed cell must have a layout of its own, not an empty abstract."""
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        raise SystemExit(f"cells without layout: {', '.join(sorted(set(empty)))}")


def add_seal_ring(layout, top, width, height, work):
    """Seal ring from the kit's own script, run from where the kit installs it."""
    output = work / "sealring.gds"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT / "libs.tech" / "klayout"))
    script = KIT / "libs.tech" / "klayout" / "tech" / "scripts" / "sealring.py"
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(script),
                    "-rd", f"width={width}", "-rd", f"height={height}", "-rd", f"output={output}"],
                   env=environment, check=True)
    seal = kdb.Layout()
    seal.read(str(output))
    seal_top = seal.top_cell()
    target = layout.create_cell(seal_top.name)
    target.copy_tree(seal_top)
    top.insert(kdb.CellInstArray(target.cell_index(), kdb.Trans()))
    return target


def def_die(def_file, dbu):
    """The die area that the DEF gives, which the seal ring encloses."""
    text = pathlib.Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    scale = 1.0 / units / dbu
    return kdb.Box(*(int(int(value) * scale) for value in corners.groups()))


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def def_corner(def_file, settings_file, dbu):
    """The southwest keep-out: keepout_share of the core's width and height, the core spanned by the rows."""
    text = pathlib.Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    site = re.search(r"^SITE\s+CoreSite\b.*?^\s*SIZE\s+\S+\s+BY\s+(\S+)",
                     (PLATFORM / "lef" / "sg13g2_stdcell.lef").read_text(), re.MULTILINE | re.DOTALL)
    rows = [(int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ CoreSite (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;",
                                                text, re.MULTILINE)]
    settings = read_settings(settings_file)
    if not rows or not site or "keepout_share" not in settings:
        raise SystemExit("no core rows, CoreSite height or keepout_share for the southwest corner")
    left = min(x for x, _, _ in rows)
    bottom = min(y for _, y, _ in rows)
    right = max(x + width for x, _, width in rows)
    top = max(y for _, y, _ in rows) + float(site.group(1)) * units
    share = float(settings["keepout_share"])

    # The box grows out to the kit's 5 nm grid. Fill fitted to an edge off
    # that grid would land off it too.
    grid = GRID_UM * units
    corner = [math.floor(left / grid + 1e-6), math.floor(bottom / grid + 1e-6),
              math.ceil((left + share * (right - left)) / grid - 1e-6),
              math.ceil((bottom + share * (top - bottom)) / grid - 1e-6)]
    return kdb.Box(*(int(round(value * grid / units / dbu)) for value in corner))


def fill_cell(layout, name, layer, size, dbu):
    cell = layout.create_cell(name)
    width, height = (int(round(value / dbu)) for value in size)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(kdb.Box(0, 0, width, height))
    return cell


def fill(layout, top, inside, blocks, pads, memories, seal, dbu):
    """Fill each layer tile by tile.

    Wires, vias and port pins lie in the top cell and keep the fill out by
    their shapes. A placed cell with shapes of its own on the layer, and on
    the front-end layers every placed cell, keeps it out by its outline, so
    that no standard cell needs to be flattened. The I/O cells keep the
    layers of INTO_PADS out by their own shapes, and every other layer by
    their outlines.
    """
    tile = int(TILE_UM / dbu)
    bounds = inside.bbox()
    placed = {}

    # The seal ring's corners reach in along the diagonals, so its drawn
    # shapes keep the fill out by the kit's 4.9 um of Seal.b. Its boundary
    # layers cover the whole die and are left out.
    seal_keep_out = kdb.Region()
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).datatype == 0:
            seal_keep_out += kdb.Region(seal.begin_shapes_rec(layer_index))
    seal_keep_out = seal_keep_out.merged().sized(int(round(SEAL_SPACE_UM / dbu)))
    pad_cells = {pad.cell_index for pad in pads}
    for number, (name, layer, size, pitch, space) in enumerate(FILL_JOBS):
        drawn = layout.layer(layer, 0)
        blocked = blocks + seal_keep_out
        if name not in OVER_MEMORIES:
            blocked += memories
        keep_out = kdb.Region(top.shapes(drawn)) + kdb.Region(top.shapes(layout.layer(layer, 2)))
        if name in INTO_PADS:
            # Every datatype of the layer inside the pads, pins included.
            for layer_index in layout.layer_indexes():
                if layout.get_info(layer_index).layer == layer:
                    shapes = {cell_index: kdb.Region(layout.cell(cell_index).begin_shapes_rec(layer_index))
                              for cell_index in pad_cells}
                    for pad in pads:
                        keep_out += shapes[pad.cell_index].transformed(pad.cplx_trans)
        else:
            for pad in pads:
                blocked.insert(pad.bbox)
        owners = {cell.cell_index() for cell in layout.each_cell()
                  if cell.cell_index() not in (top.cell_index(), seal.cell_index()) and not cell.name.startswith("FILL_")
                  and (not cell.bbox(drawn).empty()
                       or (name in FRONT_END and not cell.name.lower().startswith("via")))}
        for instance in top.each_inst():
            if instance.cell_index in owners and instance.cell_index not in pad_cells:
                keep_out.insert(instance.bbox())
        if name in placed:
            keep_out += placed[name]

        # A shape is centred in its pitch, so the keep-out grows by what the
        # footprint's margin leaves of the distance to drawn shapes.
        margin = [(pitch[axis] - size[axis]) / 2 for axis in (0, 1)]
        grow_x, grow_y = (int(round((space[axis] - margin[axis]) / dbu)) for axis in (0, 1))
        keep_out = keep_out.merged().sized(grow_x, grow_y) + blocked.merged().sized(grow_x, grow_y)

        cell = fill_cell(layout, f"FILL_{name}_{number}", layer, size, dbu)
        step_x, step_y = (int(round(value / dbu)) for value in pitch)
        margin_x, margin_y = (int(round(value / dbu)) for value in margin)
        footprint = kdb.Box(-margin_x, -margin_y, step_x - margin_x, step_y - margin_y)
        origin = None if name in FITTED else kdb.Point(0, 0)
        for x in range(bounds.left, bounds.right, tile):
            for y in range(bounds.bottom, bounds.top, tile):
                box = kdb.Box(x, y, min(x + tile, bounds.right), min(y + tile, bounds.top))
                area = (inside & kdb.Region(box)) - (keep_out & kdb.Region(box.enlarged(step_x, step_y)))
                if area.is_empty():
                    continue
                top.fill_region(area, cell.cell_index(), footprint, origin)

        # The boxes of the fill arrays keep a later pass of the same layer
        # clear, as drawn shapes do.
        arrays = kdb.Region()
        count = 0
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                arrays.insert(instance.bbox())
                count += instance.size()
        placed[name] = placed.get(name, kdb.Region()) + arrays
        share = count * size[0] * size[1] / (inside.area() * dbu * dbu)
        print(f"fill: {name:9s} {count:9d} shapes of {size[0]} x {size[1]} um, "
              f"{100 * share:.1f} % of the die inside the ring")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of ovada_tdfe")
    parser.add_argument("--empty-corner", metavar="SETTINGS",
                        help="layout settings with keepout_share; leaves the southwest corner out of the fill")
    parser.add_argument("--work", required=True, help="folder for the seal ring")
    parser.add_argument("--output", required=True, help="chip GDS")
    parser.add_argument("--no-fill", action="store_true", help="leave the fill out, for a quick look")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    layout = read_def(arguments.def_file)
    top = layout.top_cell()
    dbu = layout.dbu
    check_cells(layout, top)
    die_box = def_die(arguments.def_file, dbu)
    die = die_box.to_dtype(dbu)
    print(f"merge: {top.name}, die {die.width():.1f} x {die.height():.1f} um, "
          f"{top.child_instances()} instances, {time.time() - started:.0f} s")

    # The I/O cells, bond pads and SRAMs are found by their size before the
    # seal ring joins the top cell. Bond pads keep all fill out, and the
    # SRAMs keep out the fill of the layers that they use. A standard cell's
    # outline reaches past its row, so the bound is well above a row's
    # height.
    blocks = kdb.Region()
    memories = kdb.Region()
    pads = []
    block_size = int(round(BLOCK_UM / dbu))
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_"):
            memories.insert(instance.bbox())
        elif instance.bbox().height() > block_size and instance.bbox().width() > block_size:
            if IO_CELL.match(instance.cell.name):
                pads.append(Placed(instance.cell_index, instance.cplx_trans, instance.bbox()))
            else:
                blocks.insert(instance.bbox())
    blocks.merge()
    memories.merge()
    print(f"merge: {len(pads)} I/O cells, {time.time() - started:.0f} s")

    seal = add_seal_ring(layout, top, die.width(), die.height(), work)
    print(f"merge: seal ring added, {time.time() - started:.0f} s")

    if not arguments.no_fill:
        # With the corner left out, the kit's 800 um density windows over it
        # fall below their 25% minimum, so the corner is filled by default.
        offset = int(round(SEALRING_OFFSET_UM / dbu))
        inside = kdb.Region(die_box.enlarged(-offset, -offset))
        if arguments.empty_corner:
            corner = def_corner(arguments.def_file, arguments.empty_corner, dbu)
            inside -= kdb.Region(corner)
            print(f"merge: no fill in the corner {corner.to_dtype(dbu)}")
        fill(layout, top, inside, blocks, pads, memories, seal, dbu)
        print(f"merge: fill added, {time.time() - started:.0f} s")

    layout.write(arguments.output)
    print(f"merge: wrote {arguments.output}, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
