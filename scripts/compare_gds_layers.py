#!/usr/bin/env python3
# ============================================================================
# compare_gds_layers.py  Layers that a metal-only revision must keep
# ============================================================================
"""Compare two GDS files on every layer that a metal-only revision keeps.

Every layer and datatype is compared except the routing metals and vias from
Metal1 to Metal5 and their fill, which the revision may change. A layer that
is in only one file, or any area that differs, fails the check.
"""

import argparse
import sys

import klayout.db as kdb

# IHP SG13G2 layer numbers that a metal-only change may redraw: Metal1 to
# Metal5 and Via1 to Via4
REWIRED = {8, 19, 10, 29, 30, 49, 50, 66, 67}


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    base, base_top = read(args.base)
    revised, revised_top = read(args.revised)
    base_layers = {(info.layer, info.datatype): index for index, info in
                   ((index, base.get_info(index)) for index in base.layer_indexes())}
    revised_layers = {(info.layer, info.datatype): index for index, info in
                      ((index, revised.get_info(index)) for index in revised.layer_indexes())}
    kept = sorted(key for key in set(base_layers) | set(revised_layers) if key[0] not in REWIRED)
    if not kept:
        sys.exit("compare_gds_layers: no layer to compare")

    store_base = kdb.DeepShapeStore()
    store_revised = kdb.DeepShapeStore()
    store_base.threads = args.threads
    store_revised.threads = args.threads
    failed = 0
    for key in kept:
        if key not in base_layers or key not in revised_layers:
            print(f"layer {key[0]}/{key[1]}: only in {'the base' if key in base_layers else 'the revision'}")
            failed += 1
            continue
        first = kdb.Region(base_top.begin_shapes_rec(base_layers[key]), store_base)
        second = kdb.Region(revised_top.begin_shapes_rec(revised_layers[key]), store_revised)
        first.flatten()
        second.flatten()
        difference = first ^ second
        area = difference.area() / (base.dbu ** -2)
        status = "equal" if difference.is_empty() else "DIFFERS"
        print(f"layer {key[0]}/{key[1]}: {first.count()} shapes, {status}"
              + ("" if difference.is_empty() else f", {area:.3f} um2 in {difference.count()} shapes"))
        if not difference.is_empty():
            failed += 1
    print(f"compare_gds_layers: {len(kept)} layers compared, {failed} differ")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
