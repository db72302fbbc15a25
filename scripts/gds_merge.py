#!/usr/bin/env python3
# ============================================================================
# gds_merge.py  Chip GDS from the routed DEF, seal ring and fill
# ============================================================================

import argparse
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

# Fill per layer: drawing layer, fill square and pitch in um, and the space
# kept to drawn shapes. Active fill keeps clear of every cell outline.
METAL_FILL = {
    "Metal1":    (8, 2.0, 3.0, 1.0),
    "Metal2":    (10, 2.0, 3.0, 1.0),
    "Metal3":    (30, 2.0, 3.0, 1.0),
    "Metal4":    (50, 2.0, 3.0, 1.0),
    "Metal5":    (67, 2.0, 3.0, 1.0),
    "TopMetal1": (126, 5.0, 8.0, 3.0),
    "TopMetal2": (134, 5.0, 8.0, 3.0),
}
ACTIV_FILL = (1, 3.4, 5.0, 1.0)
FILL_DATATYPE = 22
TILE_UM = 500.0
SEALRING_OFFSET_UM = 70.0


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


def def_die(def_file, dbu):
    """The die area that the DEF gives, which the seal ring encloses."""
    text = pathlib.Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    scale = 1.0 / units / dbu
    return kdb.Box(*(int(int(value) * scale) for value in corners.groups()))


def def_blockages(def_file, dbu):
    """Obstructions of the DEF, such as the empty corner of the core, as one region."""
    text = pathlib.Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    region = kdb.Region()
    if section:
        for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(0)):
            scale = 1.0 / units / dbu
            region.insert(kdb.Box(int(int(x0) * scale), int(int(y0) * scale), int(int(x1) * scale), int(int(y1) * scale)))
    return region.merged()


def fill_cell(layout, name, layer, size, dbu):
    cell = layout.create_cell(name)
    edge = int(round(size / dbu))
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(kdb.Box(0, 0, edge, edge))
    return cell


def fill(layout, top, inside, blocked, outlines, dbu):
    """Fill each layer tile by tile, on one grid over the whole die.

    Wires and grid shapes lie in the top cell itself. Below Metal3 and on the
    active layers the placed cells keep the fill out by their outlines, so
    that no cell needs to be flattened.
    """
    tile = int(TILE_UM / dbu)
    bounds = inside.bbox()
    jobs = [(name, *values, name in ("Metal1", "Metal2")) for name, values in METAL_FILL.items()]
    jobs.append(("Activ", *ACTIV_FILL, True))
    # The routed vias are cells of their own, so their metal is read through
    # them as well as the top cell's wires.
    vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.lower().startswith("via")]
    for name, layer, size, pitch, space, under_cells in jobs:
        cell = fill_cell(layout, f"FILL_{name}", layer, size, dbu)
        step = int(round(pitch / dbu))
        margin = int(round((pitch - size) / 2 / dbu))
        footprint = kdb.Box(-margin, -margin, step - margin, step - margin)
        shapes = top.begin_shapes_rec(layout.layer(layer, 0))
        shapes.unselect_all_cells()
        shapes.select_cells([top.cell_index()] + vias)
        keep_out = kdb.Region(shapes) + blocked
        if under_cells:
            keep_out += outlines
        keep_out = keep_out.merged().sized(int(round(space / dbu)))
        for x in range(bounds.left, bounds.right, tile):
            for y in range(bounds.bottom, bounds.top, tile):
                box = kdb.Box(x, y, min(x + tile, bounds.right), min(y + tile, bounds.top))
                area = (inside & kdb.Region(box)) - (keep_out & kdb.Region(box.enlarged(step, step)))
                if area.is_empty():
                    continue
                top.fill_region(area, cell.cell_index(), footprint, kdb.Point(0, 0))
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        share = count * size * size / (inside.area() * dbu * dbu)
        print(f"fill: {name:9s} {count:9d} squares of {size} um, {100 * share:.1f} % of the die inside the ring")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of ovada_tdfe")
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

    # Cell outlines, before the seal ring and fill join the top cell. Pads and
    # SRAMs keep all fill out, standard cells only the active fill.
    outlines = kdb.Region()
    blocks = kdb.Region()
    row_height = int(round(3.78 / dbu))
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
        if instance.bbox().height() > row_height and instance.bbox().width() > row_height:
            blocks.insert(instance.bbox())
    outlines.merge()
    blocks.merge()

    add_seal_ring(layout, top, die.width(), die.height(), work)
    print(f"merge: seal ring added, {time.time() - started:.0f} s")

    if not arguments.no_fill:
        offset = int(round(SEALRING_OFFSET_UM / dbu))
        inside = kdb.Region(die_box.enlarged(-offset, -offset))
        blocked = (def_blockages(arguments.def_file, dbu) + blocks).merged()
        fill(layout, top, inside, blocked, outlines, dbu)
        print(f"merge: fill added, {time.time() - started:.0f} s")

    layout.write(arguments.output)
    print(f"merge: wrote {arguments.output}, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
