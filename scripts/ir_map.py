#!/usr/bin/env python3
# ============================================================================
# ir_map.py  Static IR drop map and hot spots of one rail
# ============================================================================
"""Reads a rail's instance voltages from the sign-off IR analysis and writes a
PNG heat map of the drop, with a table of the worst tiles and the units whose
cells sit in them."""

import argparse
import collections
import csv
import re
import struct
import sys
import zlib

import numpy


def read_voltages(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
    if not rows:
        raise SystemExit(f"ir_map: {path} holds no instance voltage")
    return rows


def unit_of(instance):
    name = instance.replace("\\", "")
    if re.match(r"(FILLER|ANTENNA|TAP|PHY|DECAP)", name, re.I):
        return None
    match = re.match(r"u_core\.(u_[a-z_]+?\d?)(\.|$)", name)
    return match.group(1) if match else "unnamed logic and buffers"


# PNG without a plotting library
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    # Blue through green and yellow to red
    stops = numpy.array([[0, 0, 128], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return stops[low] * (1 - weight) + stops[low + 1] * weight


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR analysis")
    parser.add_argument("--supply", type=float, default=1.2, help="rail voltage at the pads")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, so drop is the rise above 0")
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um")
    parser.add_argument("--die", type=float, default=2880.0, help="die size in um")
    parser.add_argument("--scale-mv", type=float, default=0.0, help="drop at full colour; 0 takes the worst")
    parser.add_argument("--png", required=True)
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    rows = read_voltages(args.voltages)
    tiles = int(numpy.ceil(args.die / args.tile))
    worst = numpy.zeros((tiles, tiles))
    members = collections.defaultdict(collections.Counter)
    for instance, x, y, volts in rows:
        drop_mv = (volts if args.ground else args.supply - volts) * 1000.0
        column = min(int(x / args.tile), tiles - 1)
        row = min(int(y / args.tile), tiles - 1)
        worst[row, column] = max(worst[row, column], drop_mv)
        unit = unit_of(instance)
        if unit:
            members[(row, column)][unit] += 1

    peak = worst.max()
    scale = args.scale_mv or peak or 1.0
    image = colour(worst[::-1] / scale)
    image[worst[::-1] == 0] = [0, 0, 0]
    write_png(args.png, numpy.kron(image, numpy.ones((4, 4, 1))))

    print(f"ir_map: worst drop {peak:.2f} mV ({100 * peak / 1000 / args.supply:.3f} % of {args.supply} V), "
          f"{len(rows)} instances, full colour at {scale:.3f} mV")
    order = numpy.dstack(numpy.unravel_index(numpy.argsort(-worst, axis=None), worst.shape))[0]
    print(f"{'drop (mV)':>10}  {'x (um)':>8}  {'y (um)':>8}  units in the tile")
    for row, column in order[:args.top]:
        units = ", ".join(f"{name} {count}" for name, count in members[(row, column)].most_common(3))
        print(f"{worst[row, column]:10.2f}  {column * args.tile:8.0f}  {row * args.tile:8.0f}  {units}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
