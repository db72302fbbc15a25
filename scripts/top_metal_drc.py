#!/usr/bin/env python3
# ============================================================================
# top_metal_drc.py  The kit's extra rules on the chip's upper layers
# ============================================================================
"""Runs the kit's extra rule deck on the GDS's layers from Metal4 up.

Sign-off leaves the kit's extra rules out at a release of over 10,000 cells,
and on the whole die they run for over an hour. They hold, among others, the
slit rules Slt.c.TM1 and Slt.c.TM2: a TopMetal1 or TopMetal2 plate wider than
30 um in both directions needs slits. This check cuts the layers from Metal4
to TopMetal2 out of the GDS, with the marker layers that those rules read
(Passiv, MIM, EdgeSeal, dfpad, Recog), and runs the deck on the cut.

Rules that read only these layers are judged in full. Rules that also read a
layer below Metal4 see no shapes of it and find nothing, so the lower layers
stay with sign-off's main deck. Markers inside the kit's own cells (pads,
bond pads, SRAMs, standard cells), found by name in the kit's GDS files, are
listed and not counted, as sign-off takes those cells as right.

Exits 0 with no counted marker, 1 with any, and 2 when the check cannot run.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb

DECK = pathlib.Path("ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")

# GDS layer numbers kept in the cut, all datatypes
CUT_LAYERS = {
    9: "Passiv",
    36: "MIM",
    39: "EdgeSeal",
    41: "dfpad",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
    99: "Recog",
    125: "TopVia1",
    126: "TopMetal1",
    133: "TopVia2",
    134: "TopMetal2",
}
# Drawn layers that a chip's GDS must hold for the cut to mean anything
REQUIRED = ((126, 0), (134, 0))

TOTAL_LINE = re.compile(r"Number of DRC errors for maximum rule set: (\d+)")


class Failure(Exception):
    pass


def kit_cells(paths):
    """Cell names of the kit's GDS files."""
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"kit GDS {path} not found")
        layout = kdb.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    if not names:
        raise Failure("the kit's GDS files hold no cells")
    return names


def cut_layers(gds, top, output):
    """Writes the GDS with only the cut's layers; returns the layers kept."""
    if not os.path.isfile(gds):
        raise Failure(f"{gds} not found")
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise Failure(f"{gds} not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise Failure(f"{gds} has top cells {tops}, not just {top}")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        raise Failure(f"{gds} names cells it does not hold: {', '.join(sorted(ghosts)[:5])}")
    kept = set()
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer in CUT_LAYERS:
            kept.add((info.layer, info.datatype))
        else:
            layout.delete_layer(index)
    top_cell = layout.cell(top)
    for layer, datatype in REQUIRED:
        index = layout.find_layer(layer, datatype)
        if index is None or top_cell.begin_shapes_rec(index).at_end():
            raise Failure(f"{gds} has no shape on {CUT_LAYERS[layer]} ({layer}/{datatype})")
    layout.write(output)
    return kept


def run_deck(deck, cut, top, work, threads):
    """Runs the deck; returns the report's path and the total from its log."""
    report = work / "top_metal.lyrdb"
    log = work / "top_metal_deck.log"
    for path in (report, log):
        if path.exists():
            path.unlink()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={cut}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}",
               "-rd", "run_mode=deep"]
    with open(work / "top_metal_deck.out", "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"the deck ended with status {status}, see {work / 'top_metal_deck.out'}")
    if not report.is_file():
        raise Failure(f"the deck wrote no report {report}")
    totals = TOTAL_LINE.findall((work / "top_metal_deck.out").read_text())
    if len(totals) != 1:
        raise Failure(f"the deck's output gives no single total of markers, see {work / 'top_metal_deck.out'}")
    return report, int(totals[0])


def value_box(value):
    """Bounding box in um of one marker value, or None."""
    for kind in ("polygon", "edge_pair", "box", "edge", "path"):
        if getattr(value, f"is_{kind}")():
            return getattr(value, kind)().bbox()
    return None


def read_markers(report):
    """(rule, cell, box) of every marker in the report."""
    database = krdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise Failure(f"{report} not read: {error}")
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
    markers = []
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            box = None
            for value in item.each_value():
                box = value_box(value)
                if box is not None:
                    break
            markers.append((category.name(), cells.get(item.cell_id(), "?"), box))
    return markers


def where(box):
    if box is None:
        return "(no shape)"
    center = box.center()
    return f"({center.x:.2f}, {center.y:.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-gds", action="append", default=[], help="a GDS file of the kit's cells")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        deck = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / DECK
        if not deck.is_file():
            raise Failure(f"the kit's extra rule deck {deck} not found")
        kit = kit_cells(args.kit_gds)
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        cut = work / "top_metal.gds"
        kept = cut_layers(args.gds, args.top, cut)
        print(f"top_metal_drc: cut {len(kept)} layer/datatype pairs of "
              f"{', '.join(CUT_LAYERS[number] for number in sorted(CUT_LAYERS))} from {args.gds}")
        report, total = run_deck(deck, cut, args.top, work, args.threads)
        markers = read_markers(report)
        if len(markers) != total:
            raise Failure(f"the report holds {len(markers)} markers and the deck counted {total}")
    except Failure as failure:
        print(f"top_metal_drc: CANNOT RUN: {failure}")
        return 2

    counted = {}
    excused = {}
    for rule, cell, box in markers:
        if cell != args.top and cell in kit:
            excused.setdefault((rule, cell), []).append(box)
        else:
            counted.setdefault(rule, []).append((cell, box))
    for (rule, cell), boxes in sorted(excused.items()):
        print(f"top_metal_drc: kit cell {cell}: {len(boxes)} markers of {rule}, not counted")
    for rule, found in sorted(counted.items()):
        places = "; ".join(f"{where(box)} in {cell}" for cell, box in found[:4])
        more = ", and more" if len(found) > 4 else ""
        print(f"top_metal_drc: VIOLATION {rule}: {len(found)} markers at {places}{more}")
    if counted:
        print(f"top_metal_drc: FAIL: {sum(len(found) for found in counted.values())} markers of "
              f"{len(counted)} rules outside the kit's cells")
        return 1
    print(f"top_metal_drc: PASS: no marker outside the kit's cells "
          f"({sum(len(boxes) for boxes in excused.values())} inside them)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is no verdict
        print(f"top_metal_drc: CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
