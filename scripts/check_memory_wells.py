#!/usr/bin/env python3
# ============================================================================
# check_memory_wells.py  Kit well rules on clips around the SRAMs
# ============================================================================
"""Exits 1 on any marker and 2 when the check cannot run."""

import argparse
import os
import pathlib
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as rdb

DECK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "ihp-sg13g2.drc"
DECK_OPTIONS = {
    "run_mode":       "deep",
    "no_recommended": "false",
    "no_feol":        "true",
    "no_beol":        "true",
    "no_offgrid":     "true",
    "no_angle":       "true",
    "no_pin":         "true",
    "no_forbidden":   "true",
    "tables":         "nwell nbulay",
}
DONE_LINE = "KLayout DRC run for tables 'nwell nbulay' completed"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Clip
# ----------------------------------------------------------------------------
def find_memories(layout, top, prefix):
    memories = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(prefix):
            memories.append((name, instance.bbox()))
    return memories


def clip_layout(layout, top, windows, reach):
    """A new top cell holding the top cell's shapes and instances near the
    windows.

    An instance that touches a window and lies within reach of the windows is
    kept whole, because a cell cut at the window edge can lose its well tap
    and then shows markers of its own. Larger ones, such as the seal ring, are
    flattened and cut to the windows.
    """
    clip = layout.create_cell(top.name + "_wells")
    area = kdb.Region()
    for window in windows:
        area.insert(window)
    area.merge()
    bounds = area.sized(reach)

    placed = set()
    large = {}
    for window in windows:
        for instance in top.each_touching_inst(window):
            array = instance.cell_inst
            for trans in array.each_cplx_trans():
                box = instance.cell.bbox().transformed(trans)
                if not box.touches(window):
                    continue
                key = (array.cell_index, str(trans))
                if (kdb.Region(box) - bounds).is_empty():
                    if key not in placed:
                        placed.add(key)
                        clip.insert(kdb.CellInstArray(array.cell_index, trans))
                else:
                    large[key] = (instance.cell, trans)

    # Top cell's own shapes and the large cells, cut to the windows
    for layer in layout.layer_indexes():
        shapes = kdb.Region()
        for window in windows:
            own = top.begin_shapes_rec_overlapping(layer, window)
            own.max_depth = 0
            shapes.insert(own)
            for cell, trans in large.values():
                flat = cell.begin_shapes_rec_overlapping(layer, window.transformed(trans.inverted()))
                shapes.insert(kdb.Region(flat).transformed(trans))
        clip.shapes(layer).insert(shapes & area)
    return clip


# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------
def run_deck(deck, gds, top_name, report, threads, log):
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"top_cell={top_name}", "-rd", f"topcell={top_name}",
               "-rd", f"thr={threads}", "-rd", f"threads={threads}", "-rd", "log=/dev/null"]
    for name, value in DECK_OPTIONS.items():
        command += ["-rd", f"{name}={value}"]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = pathlib.Path(log).read_text(errors="replace")
    if status != 0:
        raise Failure(f"deck exited with {status}, see {log}")
    if DONE_LINE not in text:
        raise Failure(f"deck did not finish the well tables, see {log}")
    if not pathlib.Path(report).is_file():
        raise Failure(f"deck wrote no report {report}")


def read_markers(report):
    database = rdb.ReportDatabase()
    try:
        database.load(str(report))
    except Exception as error:
        raise Failure(f"report {report} cannot be read: {error}")
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        place = None
        for value in item.each_value():
            if value.is_box():
                place = value.box()
            elif value.is_polygon():
                place = value.polygon().bbox()
            elif value.is_edge_pair():
                place = value.edge_pair().bbox()
            elif value.is_edge():
                place = value.edge().bbox()
            if place is not None:
                break
        markers.append((rule, place))
    return markers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def check(arguments):
    gds = pathlib.Path(arguments.gds)
    if not gds.is_file():
        raise Failure(f"no GDS {gds}")
    deck = pathlib.Path(arguments.deck)
    if not deck.is_file():
        raise Failure(f"no deck {deck}")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    layout = kdb.Layout()
    layout.read(str(gds))
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            raise Failure(f"no cell {arguments.top} in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{len(tops)} top cells in {gds}, name one with --top")
        top = tops[0]
    memories = find_memories(layout, top, arguments.prefix)
    if not memories:
        raise Failure(f"no instance of a cell named {arguments.prefix}* in {top.name}")

    margin = int(round(arguments.margin / layout.dbu))
    windows = [box.enlarged(margin, margin) for _, box in memories]
    clip = clip_layout(layout, top, windows, margin)
    clip_gds = work / "memory_clips.gds"
    options = kdb.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    layout.write(str(clip_gds), options)
    print(f"check_memory_wells: {len(memories)} memories of {top.name}, clips written, {time.time() - started:.0f} s")

    report = work / "memory_wells.lyrdb"
    if report.exists():
        report.unlink()
    run_deck(deck, clip_gds, clip.name, report, arguments.threads, work / "memory_wells.log")
    markers = read_markers(report)
    print(f"check_memory_wells: deck done, {len(markers)} markers, {time.time() - started:.0f} s")

    # Markers by memory
    dbu = layout.dbu
    owners = [f"{name} at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})" for name, box in memories]
    counts = {}
    for rule, place in markers:
        owner = "no place given"
        if place is not None:
            center = place.center()
            owner = next((label for label, window in zip(owners, windows)
                          if window.to_dtype(dbu).contains(center)), "outside the clips")
        counts.setdefault(owner, {})
        counts[owner][rule] = counts[owner].get(rule, 0) + 1
    print(f"{'memory':60s} {'markers':>8s}  rules")
    for owner in owners + ["outside the clips", "no place given"]:
        if owner in counts or owner in owners:
            rules = counts.get(owner, {})
            listing = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
            print(f"{owner:60s} {sum(rules.values()):8d}  {listing}")
    return 1 if markers else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="chip GDS")
    parser.add_argument("--work", required=True, help="folder for the clips and the report")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--prefix", default="RM_IHPSG13_", help="name start of the memory cells")
    parser.add_argument("--margin", type=float, default=50.0, help="clip margin around each memory in um")
    parser.add_argument("--threads", type=int, default=3, help="deck threads")
    parser.add_argument("--deck", default=str(DECK), help="kit DRC deck")
    arguments = parser.parse_args()

    # The deck runs in the work folder, so every path is made absolute
    arguments.gds = str(pathlib.Path(arguments.gds).resolve())
    arguments.work = str(pathlib.Path(arguments.work).resolve())
    arguments.deck = str(pathlib.Path(arguments.deck).resolve())
    try:
        status = check(arguments)
    except Failure as failure:
        print(f"check_memory_wells: CANNOT RUN: {failure}")
        return 2
    except Exception as error:
        print(f"check_memory_wells: CANNOT RUN: {type(error).__name__}: {error}")
        return 2
    print("check_memory_wells: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
