#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan, pin side and scan check of a DEF
# ============================================================================
"""Exits 1 on any violation and 2 when the check cannot run."""

import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
PORT_SIDES = [
    (r"clk_core|spi_\w+|test_mode|scan_en|dsp_rx_\w+", "N"),
    (r"dsp_clk|dsp_tx_\w+", "E"),
    (r"afe_rx_\w+|rst_n", "W"),
    (r"afe_tx_\w+", "S"),
]
SUPPLY_PAD = re.compile(r"u_pad_(?:io)?v(?:dd|ss)_([nesw])\d+$")
WEST_COLUMN = ["u_avg_0", "u_avg_1", "u_ref_0", "u_ref_1", "u_tapstore"]
EAST_COLUMN = ["u_txbuf0_0", "u_txbuf0_1", "u_txbuf0_2", "u_txbuf1_0", "u_txbuf1_1", "u_txbuf1_2"]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFERS = ("sg13g2_buf", "sg13g2_dlygate")
PLAIN_FLOP = re.compile(r"sg13g2_df")
REGISTERS = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")
CLOCK_INPUTS = [
    (("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"), ("A",)),
    (("sg13g2_slgcp", "sg13g2_lgcp"), ("CLK",)),
    (("sg13g2_mux2",), ("A0", "A1")),
]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return outputs


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "special": [], "routes": [],
              "connections": defaultdict(list)}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement)
                statement = ""
    return design


def parse_statement(design, section, text):
    words = text.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            design["components"][name] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
        else:
            design["components"][name] = (words[2], None, None, None)
    elif section == "PINS":
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = (int(match.group(1)), int(match.group(2))) if match else None
    elif section == "SPECIALNETS":
        for layer, coordinates in re.findall(r"\+ RECT (\w+) ((?:\( -?\d+ -?\d+ \) ?){2})", text):
            numbers = [int(value) for value in re.findall(r"-?\d+", coordinates)]
            design["special"].append((name, layer, numbers))
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", text):
            design["special"].append((name, layer, path_box(points, int(width))))
    else:
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
            design["connections"][name].append((instance.replace("\\", ""), pin))
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
            design["routes"].append((name, layer))


def path_box(points, width):
    xs, ys = [], []
    last = [0, 0]
    for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        xs.append(last[0])
        ys.append(last[1])
    half = width // 2
    return [min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return [x / dbu, y / dbu, x / dbu + width, y / dbu + height]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(design, sizes, outputs, settings, chains, report):
    violations = []
    dbu = design["dbu"]

    # Core outline from the rows
    row_boxes = []
    for row in design["rows"]:
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        count, step = int(row[7]), float(row[11]) / dbu
        row_boxes.append([x, y, x + count * step, y + sizes["CoreSite"][1]])
    if not row_boxes:
        raise Failure("no rows in the DEF")
    core = [min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    share = float(settings["keepout_share"])
    keepout = [core[0], core[1], core[0] + share * core_width, core[1] + share * core_height]
    report.append(f"core {core_width:.1f} x {core_height:.1f} um, keep-out {keepout[2] - keepout[0]:.1f}"
                  f" x {keepout[3] - keepout[1]:.1f} um")

    # Empty keep-out
    for box in row_boxes:
        if overlap(box, keepout):
            violations.append(f"row at {box[0]:.2f} {box[1]:.2f} enters the keep-out")
            break
    for name, (master, x, y, orient) in design["components"].items():
        if x is not None and overlap(component_box(design, sizes, name), keepout):
            violations.append(f"{name} ({master}) lies in the keep-out")
    for net, layer, numbers in design["special"]:
        box = [value / dbu for value in numbers]
        if overlap(box, keepout):
            violations.append(f"{net} shape on {layer} at {box[0]:.1f} {box[1]:.1f} lies in the keep-out")

    # Macros: columns, orientation, channels
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13"):
            macros[name] = component_box(design, sizes, name) + [orient]
    halo = float(settings["macro_halo"])
    columns = {}
    for column, members in (("west", WEST_COLUMN), ("east", EAST_COLUMN)):
        boxes = []
        for index, member in enumerate(members):
            found = [name for name in macros if re.search(rf"(^|[./]){member}[./]u_macro$", name)]
            if len(found) != 1:
                violations.append(f"{member}: {len(found)} macros found")
                continue
            box = macros[found[0]]
            want = "N" if index % 2 == 0 else "FS"
            if box[4] != want:
                violations.append(f"{member} is {box[4]}, the {column} column needs {want}")
            boxes.append((member, box))
        if boxes and len({round(box[0], 3) for _, box in boxes}) != 1:
            violations.append(f"{column} column macros are not aligned")
        gap = float(settings["pair_gap"])
        for lower, upper in zip(boxes[0::2], boxes[1::2]):
            if abs(upper[1][1] - lower[1][3] - gap) > 0.01:
                violations.append(f"{lower[0]} and {upper[0]} are not back to back {gap} um apart")
        columns[column] = boxes
    if columns.get("west") and columns.get("east"):
        middle = columns["east"][0][1][0] - columns["west"][0][1][2]
        east = core[2] - columns["east"][0][1][2]
        report.append(f"middle column {middle:.1f} um, east channel {east:.1f} um")
        if middle < float(settings["middle_column_min"]) - 0.01:
            violations.append(f"middle column {middle:.1f} um is under {settings['middle_column_min']}")
        if east < float(settings["east_channel"]) - 0.01:
            violations.append(f"east channel {east:.1f} um is under {settings['east_channel']}")
        if abs(columns["west"][0][1][0] - core[0]) > 0.01:
            violations.append("west column is not flush with the core's west edge")

    channel_min = float(settings["pin_channel"])
    notch_top = keepout[3] + float(settings["keepout_band"])
    for name, box in macros.items():
        facing_north = box[4] == "FS"
        edge = box[3] if facing_north else box[1]
        limit = core[3] if facing_north else core[1]
        if not facing_north and box[0] < keepout[2]:
            limit = max(limit, notch_top)
        for other, other_box in macros.items():
            if other == name or other_box[2] <= box[0] or other_box[0] >= box[2]:
                continue
            if facing_north and other_box[1] >= edge - 0.01:
                limit = min(limit, other_box[1])
            if not facing_north and other_box[3] <= edge + 0.01:
                limit = max(limit, other_box[3])
        channel = abs(limit - edge)
        if channel < channel_min - 0.01:
            violations.append(f"{name}: pin edge faces {channel:.1f} um, under {channel_min}")

    # Read data captured in the two rows at the pin edge, the first of which
    # may start up to a row beyond the halo
    reach = halo + 3 * sizes["CoreSite"][1] + 0.01
    captured = 0
    for net, pins in design["connections"].items():
        memory = [(instance, pin) for instance, pin in pins if instance in macros and pin.startswith("A_DOUT")]
        if not memory:
            continue
        name, pin = memory[0]
        box = macros[name]
        loads = [instance for instance, _ in pins if instance != name
                 and not design["components"].get(instance, ("",))[0].startswith("sg13g2_antenna")]
        flops = [instance for instance in loads
                 if design["components"].get(instance, ("",))[0].startswith(("sg13g2_sdf", "sg13g2_df"))]
        if len(flops) != 1 or len(loads) != 1:
            violations.append(f"{name}/{pin} drives {len(loads)} loads, not one capture register")
            continue
        flop = component_box(design, sizes, flops[0])
        if box[4] == "FS":
            distance = flop[3] - box[3]
            inside = flop[1] >= box[3]
        else:
            distance = box[1] - flop[1]
            inside = flop[3] <= box[1]
        if not inside or distance > reach or flop[0] < box[0] or flop[2] > box[2]:
            violations.append(f"{name}/{pin}: capture register {flops[0]} lies {distance:.1f} um"
                              f" from the pin edge, outside the {reach:.1f} um band")
        captured += 1
    report.append(f"{captured} memory read bits captured at the pin edge")
    if captured != 64 * len(macros):
        violations.append(f"{captured} memory read bits found, {64 * len(macros)} expected")

    # Clock drivers clear of macros and halos
    drivers = clock_drivers(design, outputs)
    if not drivers:
        raise Failure("no clock drivers found upstream of the register clock pins")
    gates = sum(1 for master in drivers.values() if master.startswith("sg13g2_slgcp"))
    report.append(f"{len(drivers)} clock drivers ({gates} clock gates) checked against macros and halos")
    for name, master in sorted(drivers.items()):
        if design["components"][name][1] is None:
            violations.append(f"clock driver {name} ({master}) is not placed")
            continue
        box = component_box(design, sizes, name)
        for macro, macro_box in macros.items():
            if overlap(box, [macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo]):
                violations.append(f"clock driver {name} ({master}) at {box[0]:.1f} {box[1]:.1f}"
                                  f" lies over {macro} or its {halo:g} um halo")

    # Utilization of the area left by macros, halos and the keep-out
    cell_area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler",
                                                                    "sg13g2_Corner", "sg13g2_fill",
                                                                    "sg13g2_decap")):
            width, height = sizes[master]
            cell_area += width * height
    macro_area = sum((box[2] - box[0] + 2 * halo) * (box[3] - box[1] + 2 * halo) for box in macros.values())
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    free_area = core_width * core_height - keepout_area - macro_area
    utilization = cell_area / free_area
    target = float(settings["utilization"])
    report.append(f"utilization {100 * utilization:.1f} % of {free_area / 1e6:.3f} mm2"
                  f" (cells {cell_area / 1e6:.3f} mm2, target {100 * target:.0f} %)")
    if utilization > target + 0.005:
        violations.append(f"utilization {100 * utilization:.1f} % is above {100 * target:.0f} %")

    # Pin sides
    die = [value / dbu for value in design["die"]]
    def side_of(x, y):
        gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        return min(gaps, key=gaps.get)
    for port, place in design["pins"].items():
        if port in ("VDD", "VSS", "IOVDD", "IOVSS"):
            continue
        want = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, port.split("[")[0])), None)
        if want is None:
            violations.append(f"port {port} belongs to no interface")
        elif place is None:
            violations.append(f"port {port} is not placed")
        elif side_of(place[0] / dbu, place[1] / dbu) != want:
            violations.append(f"port {port} is on side {side_of(place[0] / dbu, place[1] / dbu)}, needs {want}")
    for name, (master, x, y, orient) in design["components"].items():
        match = SUPPLY_PAD.search(name)
        if match and x is not None:
            box = component_box(design, sizes, name)
            side = side_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if side != match.group(1).upper():
                violations.append(f"{name} is on side {side}")

    # Routing layers
    layers = sorted({layer for _, layer in design["routes"]} - SIGNAL_LAYERS)
    if layers:
        violations.append(f"signal wires on {', '.join(layers)}")
    if settings.get("signal_layers") != "Metal1-Metal5":
        violations.append(f"signal layers are set to {settings.get('signal_layers')}")

    # Scan flops and chains. Spare flops, with Q open and data, shift data
    # and enable on tie cells, belong to no chain.
    flops = {name: master for name, (master, *_) in design["components"].items()
             if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)}
    pins_by_net = design["connections"]
    masters = {name: master for name, (master, *_) in design["components"].items()}
    spares = [name for name in flops if is_spare_flop(name, pins_by_net, masters)]
    for name in spares:
        del flops[name]
    if spares:
        report.append(f"spare flops {len(spares)}, left out of the scan rules")
    plain = [name for name, master in flops.items() if PLAIN_FLOP.match(master)]
    if plain:
        violations.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    roots = {enable_root(net, pins_by_net, masters) for net, pins in pins_by_net.items()
             if any(pin == "SCE" and instance in flops for instance, pin in pins)}
    if len(roots) != 1 or not next(iter(roots)).endswith("/p2c"):
        violations.append(f"scan enables of the flops come from {sorted(roots)[:3]}, not from one pad")
    else:
        report.append(f"scan enable from {next(iter(roots))}")
    stitched = sum(1 for net, pins in pins_by_net.items()
                   for instance, pin in pins if pin == "SCD" and instance in flops)
    report.append(f"scan flops {len(flops) - len(plain)}, scan inputs connected {stitched}")
    if chains:
        heads = chain_heads(pins_by_net, flops, masters)
        report.append(f"scan chains {len(heads)} from {', '.join(sorted(heads.values()))}")
        if stitched != len(flops) or len(heads) != chains or len(set(heads.values())) != chains:
            violations.append(f"{len(heads)} chains over {stitched} of {len(flops)} flops, need {chains}")
    else:
        report.append("scan chains: not checked (not stitched at this stage)")
    return violations


def is_clock_sink(master, pin):
    if master.startswith("RM_IHPSG13"):
        return pin in ("A_CLK", "A_BIST_CLK")
    if master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_slgcp", "sg13g2_lgcp")):
        return pin == "CLK"
    if master.startswith("sg13g2_dll"):
        return pin == "GATE_N"
    return master.startswith("sg13g2_dlh") and pin == "GATE"


def clock_drivers(design, outputs):
    """Cells met walking up from every register, gate and memory clock pin to a pad or a register."""
    masters = {name: master for name, (master, *_) in design["components"].items()}
    pins_by_net = design["connections"]
    pending = [net for net, pins in pins_by_net.items()
               if any(is_clock_sink(masters.get(instance, ""), pin) for instance, pin in pins)]
    seen = set(pending)
    drivers = {}
    while pending:
        net = pending.pop()
        for instance, pin in pins_by_net[net]:
            master = masters.get(instance, "")
            if pin not in outputs.get(master, ()) or master.startswith(("sg13g2_IOPad", "sg13g2_tie") + REGISTERS):
                continue
            drivers[instance] = master
            inputs = next((names for prefixes, names in CLOCK_INPUTS if master.startswith(prefixes)), ())
            for name in inputs:
                upstream = net_of_pin(pins_by_net).get((instance, name))
                if upstream is not None and upstream not in seen:
                    seen.add(upstream)
                    pending.append(upstream)
    return drivers


def net_of_pin(pins_by_net, cache={}):
    if id(pins_by_net) not in cache:
        cache[id(pins_by_net)] = {pin: net for net, pins in pins_by_net.items() for pin in pins}
    return cache[id(pins_by_net)]


def enable_root(net, pins_by_net, masters):
    """Follows a net back through buffers, delay cells and inverter pairs to its source pin."""
    inversions = 0
    for _ in range(64):
        drivers = [(instance, pin) for instance, pin in pins_by_net[net]
                   if pin == "p2c"
                   or (pin == "X" and masters.get(instance, "").startswith(BUFFERS))
                   or (pin == "Y" and masters.get(instance, "").startswith("sg13g2_inv"))]
        if len(drivers) != 1:
            return f"{net} (driven by {len(drivers)} buffers or pads)"
        instance, pin = drivers[0]
        if pin == "p2c":
            return f"{instance}/p2c" + (" inverted" if inversions % 2 else "")
        inversions += pin == "Y"
        net = net_of_pin(pins_by_net).get((instance, "A"))
        if net is None:
            return f"{instance}/A (open)"
    return f"{net} (buffer chain too deep)"


def is_spare_flop(name, pins_by_net, masters):
    nets = net_of_pin(pins_by_net)
    output = nets.get((name, "Q"))
    if output is not None and len(pins_by_net[output]) > 1:
        return False
    for pin in ("D", "SCD", "SCE"):
        net = nets.get((name, pin))
        if net is None or not any(masters.get(instance, "").startswith("sg13g2_tie")
                                  for instance, _ in pins_by_net[net]):
            return False
    return True


def scan_source(net, pins_by_net, flops, masters):
    """Follows a scan input back through lockup latches, buffers and delay cells."""
    for _ in range(16):
        drivers = [(instance, pin) for instance, pin in pins_by_net[net]
                   if pin in ("Q", "X", "p2c") and instance in masters]
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        master = masters[instance]
        if instance in flops and pin == "Q":
            return "flop"
        if pin == "p2c":
            return instance
        if master.startswith("sg13g2_dllrq") and pin == "Q":
            net = net_of_pin(pins_by_net).get((instance, "D"))
        elif master.startswith(BUFFERS) and pin == "X":
            net = net_of_pin(pins_by_net).get((instance, "A"))
        else:
            return None
        if net is None:
            return None
    return None


def chain_heads(pins_by_net, flops, masters):
    """Maps each flop whose scan input comes from a pad to that pad."""
    heads = {}
    for net, pins in pins_by_net.items():
        for instance, pin in pins:
            if pin == "SCD" and instance in flops:
                source = scan_source(net, pins_by_net, flops, masters)
                if source not in (None, "flop"):
                    heads[instance] = source
    return heads


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", type=int, default=0, help="stitched chains required")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
             "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]
    report = []
    try:
        sizes = read_lef_sizes(lefs)
        outputs = read_lef_outputs(lefs)
        settings = read_settings(arguments.settings)
        design = read_def(arguments.def_file)
        violations = check(design, sizes, outputs, settings, arguments.chains, report)
    except (OSError, KeyError, ValueError, IndexError, Failure) as error:
        print(f"check_floorplan: cannot check {arguments.def_file}: {error!r}")
        return 2
    for line in report:
        print(f"check_floorplan: {line}")
    for line in violations:
        print(f"check_floorplan: VIOLATION {line}")
    print(f"check_floorplan: {'FAIL' if violations else 'PASS'} ({len(violations)} violations)")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
