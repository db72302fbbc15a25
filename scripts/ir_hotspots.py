#!/usr/bin/env python3
# ============================================================================
# ir_hotspots.py  Static IR hot spots of a rail and their causes
# ============================================================================
"""Hot spots of the sign-off static IR analysis, with the cells that draw the
current there, their density and the distance to the feed points and straps."""

import argparse
import collections
import csv
import pathlib
import re
import sys
import tomllib

import numpy

# Pin names of the kit's standard cells, I/O cells and SRAMs that drive a net
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh]|slgcp)")
BUFFERS = re.compile(r"sg13g2_(buf|inv)_")
MACROS = re.compile(r"RM_IHPSG13_")

# Straps and rings are the rail's wires here. Followpin rails run in every
# row, so they are left out, as are fill and vias.
STRAP = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (STRIPE|RING) ((?:\( \S+ \S+ \) ?)+);?$")

# The IR analysis loads the core grid with core cells alone (its rail total
# equals their sum), so I/O cells carry no power here.
IO_CELLS = re.compile(r"(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")

# Unit of a cell that is not reached from any register data pin
SIDE_PINS = {"RESET_B": "reset tree", "SCE": "scan enable tree", "SCD": "scan path",
             "CLK": "clock tree", "GATE_N": "clock tree"}

# Equalizer and training arithmetic: the registers, and the registers whose
# data cone is the multiplier or adder logic
ARITHMETIC = [
    ("rx_eq0 multipliers and adder trees", r"u_core\.u_rx_eq0\."),
    ("rx_eq1 multipliers and adder trees", r"u_core\.u_rx_eq1\."),
    ("training multipliers and adder tree", r"u_core\.u_train\.u_lms\."),
]
ARITHMETIC_REGISTERS = r"(g_mult\[\d+\]\.u_mult\.(a_reg|b_reg|product)|group_sum|accumulator)\["
ARITHMETIC_CONES = r"(g_mult\[\d+\]\.u_mult\.product|group_sum|accumulator)\["

MM2_PER_UM2 = 1e-6


def fail(message):
    raise SystemExit(f"ir_hotspots: {message}")


def plain(name):
    return name.replace("\\", "")


def open_table(path, delimiter, columns):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    handle = open(path, newline="")
    reader = csv.DictReader(handle, delimiter=delimiter)
    missing = [column for column in columns if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    return handle, reader


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_voltages(path):
    columns = ["Instance", "X location", "Y location", "Voltage"]
    handle, reader = open_table(path, ",", columns)
    names, values = [], []
    with handle:
        for line, row in enumerate(reader, start=2):
            try:
                values.append([float(row[column]) for column in columns[1:]])
            except (TypeError, ValueError):
                fail(f"{path} line {line} holds no number in {', '.join(columns[1:])}")
            names.append(plain(row["Instance"]))
    if not names:
        fail(f"{path} holds no instance voltage")
    return names, numpy.array(values)


def read_power(path):
    columns = ["instance", "cell", "total_w"]
    handle, reader = open_table(path, "\t", columns)
    power = {}
    with handle:
        for line, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{path} line {line} holds no number in total_w")
            if not IO_CELLS.match(row["cell"]):
                power[plain(row["instance"])] = watts
    if not power:
        fail(f"{path} holds no core cell power")
    return power


def read_sources(path, rail):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {}).get(rail)
    if not sources:
        fail(f"{path} has no [power] sources.{rail}")
    return numpy.array([[float(x), float(y)] for _, x, y in sources])


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.rail_use = {}
        self.straps = collections.defaultdict(lambda: collections.defaultdict(list))
        self.nets = {}
        self.sections = set()


def read_def(path, rails):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    layout = Layout()
    section = None
    statement = ""
    rail = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = [int(value) for value in re.findall(r"-?\d+", text)]
                    layout.die = max(corners[2] - corners[0], corners[3] - corners[1]) / layout.units
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    layout.sections.add(section)
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + text
                if statement.endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)",
                                     statement)
                    if match:
                        name, master, x, y = match.groups()
                        layout.components[plain(name)] = (master, int(x) / layout.units, int(y) / layout.units)
                    statement = ""

            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    rail = text.split()[1]
                    rail = rail if rail in rails else None
                if rail is None:
                    continue
                use = re.search(r"\+ USE (POWER|GROUND)", text)
                if use:
                    layout.rail_use[rail] = use.group(1)
                wire = STRAP.search(text)
                if wire and int(wire.group(2)) > 0:
                    layer = wire.group(1)
                    half = int(wire.group(2)) / layout.units / 2
                    points = []
                    for x, y in re.findall(r"\( (\S+) (\S+) \)", wire.group(4)):
                        last_x, last_y = points[-1] if points else (None, None)
                        points.append((last_x if x == "*" else int(x) / layout.units,
                                       last_y if y == "*" else int(y) / layout.units))
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        layout.straps[rail][layer].append((min(x0, x1) - half, min(y0, y1) - half,
                                                           max(x0, x1) + half, max(y0, y1) + half))

            elif section == "NETS":
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    layout.nets[net] = []
                if net is None:
                    continue
                head = re.split(r"[+;]", text, maxsplit=1)
                layout.nets[net].extend((plain(instance), pin)
                                        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head[0])
                                        if instance != "PIN")
                if len(head) > 1:
                    net = None

    for needed in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if needed not in layout.sections:
            fail(f"{path} has no {needed} section")
    if not any(layout.nets.values()):
        fail(f"{path} has no connection in NETS")
    if layout.die is None:
        fail(f"{path} has no DIEAREA")
    if not layout.components:
        fail(f"{path} has no placed component")
    for name in rails:
        if name not in layout.rail_use:
            fail(f"{path} has no special net {name} of USE POWER or GROUND")
        if not layout.straps[name]:
            fail(f"{path} has no strap or ring of {name} in SPECIALNETS")
    return layout


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
def is_output(master, pin):
    return pin in OUTPUT_PINS or (MACROS.match(master) and "DOUT" in pin)


def owners(layout):
    """Each combinational cell belongs to the nearest register, SRAM or pad
    that it feeds, found breadth first from their data pins."""
    driver = {}
    inputs = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            master = layout.components.get(instance, ("", 0, 0))[0]
            if is_output(master, pin):
                driver[net] = instance
            else:
                inputs[instance].append((pin, net))

    def endpoint(instance):
        master = layout.components.get(instance, ("", 0, 0))[0]
        return bool(SEQUENTIAL.match(master) or MACROS.match(master) or IO_CELLS.match(master))

    owner = {}

    def spread(queue):
        while queue:
            following = []
            for instance, label in queue:
                for _, net in inputs[instance]:
                    source = driver.get(net)
                    if source is None or source in owner or endpoint(source):
                        continue
                    owner[source] = label
                    following.append((source, label))
            queue = following

    # Data cones first
    seeds = []
    for instance in sorted(inputs):
        master = layout.components.get(instance, ("", 0, 0))[0]
        if SEQUENTIAL.match(master):
            data = [pin for pin, _ in inputs[instance] if pin in ("D", "GATE")]
        elif MACROS.match(master) or IO_CELLS.match(master):
            data = [pin for pin, _ in inputs[instance] if "CLK" not in pin]
        else:
            continue
        if data:
            seeds.append((instance, [net for pin, net in inputs[instance] if pin in data]))
    queue = []
    for instance, nets in seeds:
        for net in nets:
            source = driver.get(net)
            if source and source not in owner and not endpoint(source):
                owner[source] = instance
                queue.append((source, instance))
    spread(queue)

    # Reset, scan and clock nets next
    queue = []
    for instance in sorted(inputs):
        if not endpoint(instance):
            continue
        for pin, net in inputs[instance]:
            source = driver.get(net)
            if pin in SIDE_PINS and source and source not in owner and not endpoint(source):
                owner[source] = SIDE_PINS[pin]
                queue.append((source, SIDE_PINS[pin]))
    spread(queue)
    return owner, driver, inputs


def unit_of(instance, owner):
    if instance.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    match = re.match(r"(u_core\.[A-Za-z_]\w*)", instance)
    if match:
        return match.group(1)
    label = owner.get(instance)
    if label is None:
        return "unattributed logic"
    if label in SIDE_PINS.values():
        return label
    match = re.match(r"(u_core\.[A-Za-z_]\w*)", label)
    return match.group(1) if match else "I/O pad drivers"


def arithmetic_cells(layout, owner, label, prefix):
    registers = re.compile(prefix + ARITHMETIC_REGISTERS)
    cones = re.compile(prefix + ARITHMETIC_CONES)
    cells = {name for name in layout.components if registers.match(name)}
    logic = {name for name, register in owner.items() if cones.match(register)}
    if not cells or not logic:
        fail(f"the DEF has no {'register' if not cells else 'logic'} of the {label}")
    return cells | logic


def clock_root_cells(layout, driver, inputs, pad, stages):
    if pad not in layout.components:
        fail(f"the DEF has no clock input pad {pad}")
    loads = collections.defaultdict(list)
    for instance, pins in inputs.items():
        for _, net in pins:
            if net in driver:
                loads[driver[net]].append(instance)
    cells = {pad}
    front = [pad]
    for _ in range(stages):
        front = sorted({load for cell in front for load in loads[cell]
                        if BUFFERS.match(layout.components.get(load, ("", 0, 0))[0])})
        cells.update(front)
    if len(cells) == 1:
        fail(f"no buffer follows the clock input pad {pad}")
    return cells


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
class Rail:
    """Drop, power and wiring of one rail on the tile grid."""

    def __init__(self, name, path, power, layout, sources, args):
        names, values = read_voltages(path)
        self.name = name
        self.supply = args.supply
        self.tile = args.tile
        self.tiles = int(numpy.ceil((args.die or layout.die) / args.tile))
        self.ground = layout.rail_use[name] == "GROUND"
        self.drop = (values[:, 2] if self.ground else args.supply - values[:, 2]) * 1000.0
        self.x, self.y = values[:, 0], values[:, 1]
        self.column = numpy.minimum((self.x / args.tile).astype(int), self.tiles - 1)
        self.row = numpy.minimum((self.y / args.tile).astype(int), self.tiles - 1)
        self.worst = numpy.zeros((self.tiles, self.tiles))
        numpy.maximum.at(self.worst, (self.row, self.column), self.drop)

        # One place per instance, at its worst node
        self.index = {}
        for position, instance in enumerate(names):
            if instance not in self.index or self.drop[position] > self.drop[self.index[instance]]:
                self.index[instance] = position
        if not any(instance in layout.components for instance in self.index):
            fail(f"no instance of {path} is a component of the DEF")
        if self.worst.max() <= 0:
            fail(f"{path} shows no drop on any tile")

        self.power = power
        self.total = sum(power.values())
        self.unplaced = sum(watts for instance, watts in power.items() if instance not in self.index)
        if self.unplaced >= self.total:
            fail(f"no cell of the power table has a voltage in {path}")
        self.tile_cells = collections.defaultdict(list)
        tile_power = collections.Counter()
        for instance, position in self.index.items():
            tile = (int(self.row[position]), int(self.column[position]))
            self.tile_cells[tile].append(instance)
            tile_power[tile] += power.get(instance, 0.0)
        loaded = sum(1 for watts in tile_power.values() if watts > 0)
        self.average_mw_mm2 = (self.total - self.unplaced) * 1000.0 / (loaded * args.tile ** 2 * MM2_PER_UM2)

        self.sources = sources
        self.straps = {layer: numpy.array(rects) for layer, rects in sorted(layout.straps[name].items())}
        self.layout = layout

    def distances(self, x, y):
        result = {"feed_um": float(numpy.hypot(*(self.sources - [x, y]).T).min())}
        for layer, rects in self.straps.items():
            dx = numpy.maximum.reduce([rects[:, 0] - x, numpy.zeros(len(rects)), x - rects[:, 2]])
            dy = numpy.maximum.reduce([rects[:, 1] - y, numpy.zeros(len(rects)), y - rects[:, 3]])
            result[layer] = float(numpy.hypot(dx, dy).min())
        return result

    def describe(self, label, tiles, worst_position, owner, own=None):
        cells = [instance for tile in tiles for instance in self.tile_cells[tile]]
        watts = sum(self.power.get(instance, 0.0) for instance in cells)
        area_mm2 = len(tiles) * self.tile * self.tile * MM2_PER_UM2
        by_unit = collections.Counter()
        by_master = collections.Counter()
        for instance in cells:
            share = self.power.get(instance, 0.0)
            by_unit[unit_of(instance, owner)] += share
            by_master[self.layout.components.get(instance, ("unplaced", 0, 0))[0]] += share
        rows = [row for row, _ in tiles]
        columns = [column for _, column in tiles]
        x, y = self.x[worst_position], self.y[worst_position]
        place = {
            "rail": self.name,
            "place": label,
            "tiles": len(tiles),
            "x_um": f"{min(columns) * self.tile:.0f}-{(max(columns) + 1) * self.tile:.0f}",
            "y_um": f"{min(rows) * self.tile:.0f}-{(max(rows) + 1) * self.tile:.0f}",
            "worst_mv": float(self.drop[worst_position]),
            "worst_share_pct": float(self.drop[worst_position] / 10.0 / self.supply),
            "worst_x_um": float(x),
            "worst_y_um": float(y),
            "power_mw": watts * 1000.0,
            "own_cells": len(own) if own is not None else "",
            "own_mw": sum(self.power.get(instance, 0.0) for instance in own) * 1000.0 if own is not None else "",
            "power_density_mw_mm2": watts * 1000.0 / area_mm2,
            "current_density_ma_mm2": watts * 1000.0 / self.supply / area_mm2,
            "units": top_shares(by_unit, watts, 3),
            "masters": top_shares(by_master, watts, 3),
        }
        place.update(self.distances(x, y))
        return place

    def hot_spots(self, count, owner):
        order = numpy.argsort(-self.worst, axis=None, kind="stable")[:count]
        bad = {tuple(int(value) for value in numpy.unravel_index(flat, self.worst.shape)) for flat in order
               if self.worst.flat[flat] > 0}
        groups = []
        while bad:
            seed = max(bad, key=lambda tile: (self.worst[tile], tile))
            group, stack = set(), [seed]
            while stack:
                tile = stack.pop()
                if tile in bad:
                    bad.discard(tile)
                    group.add(tile)
                    stack.extend((tile[0] + dr, tile[1] + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1))
            groups.append(sorted(group))
        places = []
        for number, tiles in enumerate(groups, start=1):
            inside = numpy.zeros(len(self.drop), bool)
            for row, column in tiles:
                inside |= (self.row == row) & (self.column == column)
            worst_position = int(numpy.flatnonzero(inside)[numpy.argmax(self.drop[inside])])
            places.append(self.describe(f"hot spot {number}", tiles, worst_position, owner))
        return places

    def named_place(self, label, cells, owner):
        positions = [self.index[cell] for cell in cells if cell in self.index]
        if not positions:
            fail(f"no cell of the {label} has a voltage on {self.name}")
        tiles = sorted({(int(self.row[position]), int(self.column[position])) for position in positions})
        worst_position = max(positions, key=lambda position: self.drop[position])
        return self.describe(label, tiles, worst_position, owner, cells)


def top_shares(counter, total, count):
    if total <= 0:
        return "no power"
    shares = [(name, 100 * value / total) for name, value in counter.most_common(count)]
    return ", ".join(f"{name} {share:.0f}%" for name, share in shares if share >= 0.5)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def grid_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)) + " |",
             rule.replace("-", "=")]
    for row in rows:
        lines.append("| " + " | ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)) + " |")
        lines.append(rule)
    return "\n".join(lines)


def print_rail(rail, places):
    layers = list(rail.straps)
    kind = "rise above 0 V" if rail.ground else "drop below the supply"
    print(f"{rail.name}: worst tile {rail.worst.max():.2f} mV ({kind}), "
          f"{rail.total * 1000:.1f} mW of core cells ({rail.unplaced * 1000:.3f} mW without a voltage), "
          f"{rail.average_mw_mm2:.1f} mW/mm2 on average over the loaded {rail.tile:.0f} um tiles")
    print()
    print(f"Drop, density and distances on {rail.name}, with current density in mA/mm2 (0.1 A/cm2 each) "
          f"and distances in um from the worst node to the nearest feed point and wire of each layer:")
    print()
    header = ["Place", "Tiles", "x (um)", "y (um)", "Worst node", "mV", f"Of {rail.supply:g} V",
              "mW/mm2", "mA/mm2", "Feed"] + layers
    rows = []
    for place in places:
        rows.append([place["place"], place["tiles"], place["x_um"], place["y_um"],
                     f"{place['worst_x_um']:.0f}, {place['worst_y_um']:.0f}", f"{place['worst_mv']:.2f}",
                     f"{place['worst_share_pct']:.3f}%", f"{place['power_density_mw_mm2']:.0f}",
                     f"{place['current_density_ma_mm2']:.0f}", f"{place['feed_um']:.0f}"]
                    + [f"{place[layer]:.0f}" for layer in layers])
    print(grid_table(header, rows))
    print()
    print(f"Cells that draw the current on {rail.name}, as shares of the power in the place's tiles:")
    print()
    rows = [[place["place"], f"{place['power_mw']:.3f}",
             f"{place['own_mw']:.3f} ({place['own_cells']})" if place["own_cells"] != "" else "",
             place["units"], place["masters"]] for place in places]
    print(grid_table(["Place", "In tiles (mW)", "Own cells (mW)", "Units by power", "Masters by power"], rows))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/full", help="sign-off run folder with ir/ and power/")
    parser.add_argument("--rail", action="append", help="rail to report, VDD and VSS when not given")
    parser.add_argument("--voltages", help="NET.voltage.csv, with {rail} for the rail name")
    parser.add_argument("--power", help="per-instance power table")
    parser.add_argument("--def", dest="def_file", help="routed DEF, ovada_tdfe.def or layout/final.def of the run")
    parser.add_argument("--config", default="signoff/ovada_tdfe.toml", help="sign-off configuration")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um")
    parser.add_argument("--die", type=float, default=0.0, help="die size in um; 0 takes the DEF")
    parser.add_argument("--worst", type=int, default=12, help="number of worst tiles grouped into hot spots")
    parser.add_argument("--clock-pad", default="u_pad_clk_core")
    parser.add_argument("--clock-stages", type=int, default=2, help="buffer stages after the clock pad")
    parser.add_argument("--csv", help="also write every place as CSV")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    rails = args.rail or ["VDD", "VSS"]
    voltages = args.voltages or str(run / "ir" / "{rail}.voltage.csv")
    power = read_power(args.power or run / "power" / "instances.tsv")
    def_file = args.def_file or next((path for path in (run / "ovada_tdfe.def", run / "layout" / "final.def")
                                      if path.is_file()), run / "ovada_tdfe.def")
    layout = read_def(def_file, rails)
    owner, driver, inputs = owners(layout)

    named = [(label, arithmetic_cells(layout, owner, label, prefix)) for label, prefix in ARITHMETIC]
    named.append(("clock root", clock_root_cells(layout, driver, inputs, args.clock_pad, args.clock_stages)))
    clock_reset = {name for name in layout.components if name.startswith("u_core.u_clk_rst.")}
    if not clock_reset:
        fail("the DEF has no cell of u_core.u_clk_rst")
    named.append(("clock and reset unit", clock_reset))

    records = []
    for name in rails:
        sources = read_sources(args.config, name)
        rail = Rail(name, voltages.format(rail=name), power, layout, sources, args)
        places = rail.hot_spots(args.worst, owner)
        places += [rail.named_place(label, cells, owner) for label, cells in named]
        print_rail(rail, places)
        records += places

    if args.csv:
        fields = list(dict.fromkeys(key for record in records for key in record))
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields)
            writer.writeheader()
            for record in records:
                writer.writerow({key: f"{value:.4g}" if isinstance(value, float) else value
                                 for key, value in record.items()})
    return 0


if __name__ == "__main__":
    sys.exit(main())
