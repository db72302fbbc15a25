#!/usr/bin/env python3
# ============================================================================
# power_sources.py  Supply pad feed points from the routed DEF
# ============================================================================
"""Prints one feed point per supply pad as sign-off's [power] sources.

Exits 2 when a supply pad has no shape of its net to feed from.
"""

import argparse
import os
import re
import sys

NETS = ("VDD", "VSS", "IOVDD", "IOVSS")
LAYERS = ("TopMetal2", "TopMetal1")
SUPPLY_PADS = re.compile(r"sg13g2_IOPad(IO)?V(dd|ss)$")


def read_lef_pads(path):
    """Size and pin rectangles by layer of each I/O cell."""
    masters = {}
    master = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], [])
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin.append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                master = None
    return masters


def place(orient, width, height, x, y):
    """Maps a point of the cell's frame into its placed box, by DEF orientation."""
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


def read_def(path):
    """Units, supply pad placements, special wire rectangles and pin nets."""
    units = 1000.0
    pads = []
    wires = {net: [] for net in NETS}
    pin_nets = {}
    section = None
    net = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)",
                                      statement)
                    if match and SUPPLY_PADS.match(match.group(2)):
                        name, master, x, y, orient = match.groups()
                        pads.append((name, master, int(x) / units, int(y) / units, orient))
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    for pin in re.findall(r"\( \* (\S+) \)", line):
                        pin_nets[pin] = net
                if net in wires:
                    wires[net].extend(read_path(line, units))
    return pads, wires, pin_nets


def read_path(line, units):
    """Rectangles of one line of special wiring; vias are left out."""
    match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?((?:\( \S+ \S+ (?:\S+ )?\) ?)+)(\S*)\s*;?\s*$", line)
    if not match or match.group(4) or int(match.group(2)) == 0:
        return []
    layer = match.group(1)
    half = int(match.group(2)) / units / 2
    points = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(3)):
        last_x, last_y = points[-1] if points else (None, None)
        points.append((last_x if x == "*" else int(x) / units, last_y if y == "*" else int(y) / units))
    rects = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1:
            rects.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif y0 == y1:
            rects.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    return rects


def overlap(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


def feed_point(pad, masters, wires, pin_nets):
    """The net's widest wire into the pad on the top layer, else its pin."""
    name, master_name, x, y, orient = pad
    master = masters[master_name]
    width, height = master["size"]

    # The pad supplies the net of its bond landing, the pin on its outer edge.
    net = None
    for pin, rects in master["pins"].items():
        if any(rect[2] == 0.0 for rect in rects):
            net = pin_nets.get(pin)
    if net not in NETS:
        return None, None

    placed_width, placed_height = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
    box = (x, y, x + placed_width, y + placed_height)

    for layer in LAYERS:
        best = None
        for wire_layer, *rect in wires[net]:
            inside = overlap(rect, box) if wire_layer == layer else None
            if inside and (best is None or area(inside) > area(best)):
                best = inside
        if best:
            return net, [layer, round((best[0] + best[2]) / 2, 3), round((best[1] + best[3]) / 2, 3)]

    pins = [pin for pin, pin_net in pin_nets.items() if pin_net == net and pin in master["pins"]]
    for layer in LAYERS:
        rects = [rect for pin in pins for rect in master["pins"][pin] if rect[0] == layer]
        if rects:
            _, x0, y0, x1, y1 = max(rects, key=lambda rect: area(rect[1:]))
            px, py = place(orient, width, height, (x0 + x1) / 2, (y0 + y1) / 2)
            return net, [layer, round(x + px, 3), round(y + py, 3)]
    return net, None


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_io.lef"),
                        help="the kit's I/O cell LEF")
    args = parser.parse_args()

    masters = read_lef_pads(args.lef)
    pads, wires, pin_nets = read_def(args.def_file)
    sources = {net: [] for net in NETS}
    missing = []
    for pad in sorted(pads):
        net, point = feed_point(pad, masters, wires, pin_nets)
        if net is None:
            continue
        if point is None:
            missing.append(pad[0])
        else:
            sources[net].append(point)

    print(f"# Supply pad feed points, generated by scripts/power_sources.py from {args.def_file}")
    for net in NETS:
        points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sources[net])
        print(f"sources.{net} = [{points}]")
    for name in missing:
        print(f"power_sources: {name} has no shape of its net on {' or '.join(LAYERS)}", file=sys.stderr)
    return 2 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
