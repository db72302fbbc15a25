#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Functional patch from two synthesized netlists
# ============================================================================
"""Find the registers whose logic changed between two synthesized netlists
and write the database edit that copies their fan-in cones into the layout.

Registers, memories, pads and every cell that the RTL instantiates keep their
names through synthesis and layout. They are the anchors of the patch: a cone
is the combinational logic between an anchor's input pin and the anchors or
ports that feed it. An anchor whose cone differs in structure between the two
netlists is changed, and so is every anchor that exists only in the new one.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = set()


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell].setdefault(pin, match.group(1))
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
                    SEQUENTIAL.add(cell)
    if not directions:
        sys.exit("eco_cones: no cells read from the Liberty files")
    return directions, functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_token(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        body = text[1:-1]
        return [net_token(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", body + " ") if part.strip(", ")]
    if text == "":
        return []
    return [net_token(text)]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = set()
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            for name in match.group(4).split(","):
                name = net_token(name)
                if match.group(2) is None:
                    self.ports.add(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{name}[{bit}]")
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\)\s*;", re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.group(1), net_token(match.group(2)), match.group(3)
            if master in ("module", "wire", "input", "output", "inout", "assign"):
                continue
            if master not in directions and body.strip():
                sys.exit(f"eco_cones: cell {master} of {name} is in no Liberty file")
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\(([^()]*)\)", body):
                pin, nets = pin_match.group(1), split_nets(pin_match.group(2))
                if len(nets) == 1 and pin in directions[master]:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[name] = (master, pins)
        if not self.cells:
            sys.exit(f"eco_cones: no cells read from {path}")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = directions[master].get(pin, directions[master].get(base))
                if direction is None:
                    sys.exit(f"eco_cones: pin {pin} of {master} has no direction")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    # Anchors keep their names from the RTL through synthesis and layout:
    # registers, latches, memories, pads and the cells that the RTL places
    # (their names hold the hierarchy). Gates that synthesis or repair made
    # have flat names.
    def is_anchor(self, name):
        master = self.cells[name][0]
        return ("." in name or master in SEQUENTIAL or master.startswith("RM_")
                or master.startswith("sg13g2_IOPad"))

    def inputs(self, name, directions):
        master, pins = self.cells[name]
        result = []
        for pin, net in sorted(pins.items()):
            base = pin.split("[")[0]
            if directions[master].get(pin, directions[master].get(base)) != "output":
                result.append((pin, net))
        return result


# ----------------------------------------------------------------------------
# Random simulation of the cones
# ----------------------------------------------------------------------------
# Every anchor output and input port gets the same random word in both
# netlists, and the gates between are evaluated bit-parallel from their
# Liberty functions. An anchor whose inputs differ in any bit is changed.
# Synthesis restructures logic far from the change, so a structural compare
# would flag most of the design. A changed function that the random words
# miss is caught by the equivalence check of the patched layout.
WIDTH = 16384
MASK = (1 << WIDTH) - 1


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, text, "eval")


# Half of each word is fair, a quarter mostly 0 and a quarter mostly 1
# (one in 16), so that wide ANDs and ORs of anchors are exercised both ways.
def random_word(key, seed, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.sha256(f"{seed}:{key}:{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:bits // 8], "little")


def boundary_word(key, seed):
    quarter = WIDTH // 4
    fair = random_word(key, seed, 2 * quarter)
    low = (1 << quarter) - 1
    high = low
    for index in range(4):
        low &= random_word(f"{key}:low{index}", seed, quarter)
        high &= ~random_word(f"{key}:high{index}", seed, quarter)
    return fair | (low << (2 * quarter)) | ((~high & ((1 << quarter) - 1)) << (3 * quarter))


def simulate(netlist, directions, functions, seed):
    values = {}
    compiled = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = boundary_word("port:" + current, seed) if current in netlist.ports else 0
                stack.pop()
                continue
            cell, pin = source
            master = netlist.cells[cell][0]
            if netlist.is_anchor(cell) or pin not in functions[master]:
                values[current] = boundary_word(f"anchor:{cell}:{pin}", seed)
                stack.pop()
                continue
            inputs = netlist.inputs(cell, directions)
            pending = [net_in for _, net_in in inputs if net_in not in values]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(functions[master][pin])
            scope = {pin_in: values[net_in] for pin_in, net_in in inputs}
            scope["MASK"] = MASK
            values[current] = eval(compiled[key], {"__builtins__": {}}, scope) & MASK
            stack.pop()
        return values[net]

    result = {}
    for name in netlist.cells:
        if netlist.is_anchor(name):
            result[name] = tuple((pin, evaluate(net)) for pin, net in netlist.inputs(name, directions))
    for net in list(netlist.driver):
        evaluate(net)
    return result, values


def cone_cells(netlist, directions, anchor, reuse=None):
    reuse = reuse or {}
    cells = []
    seen = set()
    stack = [net for _, net in netlist.inputs(anchor, directions)]
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None or netlist.is_anchor(source[0]) or source[0] in seen or net in reuse:
            continue
        seen.add(source[0])
        cells.append(source[0])
        stack.extend(net_in for _, net_in in netlist.inputs(source[0], directions))
    return cells


# ----------------------------------------------------------------------------
# Reuse of unchanged logic
# ----------------------------------------------------------------------------
# A net of a changed cone whose random word equals that of a gate output in
# the layout needs no copy: its loads join the layout's net. The layout's
# words come from its own netlist, because repair has rebuilt some cones
# since synthesis. Words that are almost constant say too little, and are
# never matched.
def reusable_nets(new, new_values, layout, layout_values, gates_of_cones):
    by_word = {}
    for net, word in layout_values.items():
        source = layout.driver.get(net)
        if source is None or layout.is_anchor(source[0]):
            continue
        ones = bin(word).count("1")
        if ones < 16 or ones > WIDTH - 16:
            continue
        by_word.setdefault(word, []).append(source)
    # A net whose word is the complement of one in the layout is reused
    # through one new inverter.
    reuse = {}
    for cell in gates_of_cones:
        for pin, net in new.cells[cell][1].items():
            if new.driver.get(net) != (cell, pin) or net not in new_values:
                continue
            if new_values[net] in by_word:
                reuse[net] = (by_word[new_values[net]], False)
            elif new_values[net] ^ MASK in by_word:
                reuse[net] = (by_word[new_values[net] ^ MASK], True)
    return reuse


# Equal nets of the layout, such as those of cloned gates, all stand for a
# reused net, and the edit takes the one with the fewest loads.
def any_of(sources):
    return "[eco_pin_net_any {" + " ".join("{" + tcl_word(cell) + " " + pin + "}" for cell, pin in sources[:8]) + "}]"


# ----------------------------------------------------------------------------
# Database edit
# ----------------------------------------------------------------------------
# The layout keeps the brackets of instance names escaped, as its DEF does.
def tcl_word(text):
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def write_edit(path, netlist, directions, changed, new_anchors, scan_twins, prefix, reuse, layout,
               new_words, old_words):
    gates = []
    for anchor in changed:
        for cell in cone_cells(netlist, directions, anchor, reuse):
            if cell not in gates:
                gates.append(cell)
    gate_names = {cell: f"{prefix}_g{index}" for index, cell in enumerate(gates)}

    # Nets inside the patch are new; the rest are found on the layout by the
    # pin that drives them.
    net_names = {}
    for cell in gates:
        for pin, net in netlist.cells[cell][1].items():
            if net not in net_names and netlist.driver.get(net, (None,))[0] in gate_names:
                net_names[net] = f"{prefix}_n{len(net_names)}"
    for anchor in new_anchors:
        for pin, net in netlist.cells[anchor][1].items():
            if netlist.driver.get(net, (None,))[0] == anchor and net not in net_names:
                net_names[net] = f"{prefix}_n{len(net_names)}"

    # Inverters for the complemented nets that the patch reads
    inverters = []
    for cell in list(gates) + list(changed):
        for pin, net in netlist.cells[cell][1].items():
            if net in reuse and reuse[net][1] and net not in net_names:
                net_names[net] = f"{prefix}_n{len(net_names)}"
                inverters.append(net)

    def reference(net):
        if net in net_names:
            return f"[eco_net {tcl_word(net_names[net])}]"
        if net in reuse:
            sources, inverted = reuse[net]
            if inverted:
                return f"[eco_net {tcl_word(net_names[net])}]"
            return any_of(sources)
        source = netlist.driver.get(net)
        if source is None:
            if net in netlist.ports:
                return f"[eco_port_net {tcl_word(net)}]"
            sys.exit(f"eco_cones: net {net} has no driver")
        if source[0] not in layout.cells and source[0] not in new_anchors:
            sys.exit(f"eco_cones: {source[0]} drives the patch but is not in the layout")
        return f"[eco_pin_net {tcl_word(source[0])} {source[1]}]"

    lines = [f"# Database edit written by scripts/eco_cones.py: {len(changed)} changed anchors, "
             f"{len(new_anchors)} of them new, {len(gates)} gates", ""]
    lines.append("# New registers")
    for anchor in new_anchors:
        master = netlist.cells[anchor][0]
        lines.append(f"eco_new_register {tcl_word(anchor)} {scan_twins.get(master, master)}")
    lines.append("")
    lines.append("# Patch gates")
    for cell in gates:
        lines.append(f"eco_new_gate {gate_names[cell]} {netlist.cells[cell][0]}")
    lines.append("")
    for index, net in enumerate(inverters):
        lines.append(f"eco_new_gate {prefix}_i{index} sg13g2_inv_1")
    lines.append("")
    lines.append("# Gate pins")
    for index, net in enumerate(inverters):
        lines.append(f"eco_connect {prefix}_i{index} A {any_of(reuse[net][0])}")
        lines.append(f"eco_connect {prefix}_i{index} Y [eco_net {tcl_word(net_names[net])}]")
    for cell in gates:
        for pin, net in sorted(netlist.cells[cell][1].items()):
            lines.append(f"eco_connect {gate_names[cell]} {pin} {reference(net)}")
    lines.append("")
    lines.append("# Register pins")
    # Clock pins stay on their tree, and a pin whose words did not change
    # keeps its net. A new register takes its reset from a register of the
    # same unit on the same reset, so that it joins the reset's buffer tree.
    clocks = {}
    for anchor in changed:
        for pin, net in netlist.inputs(anchor, directions):
            if pin == "CLK":
                if anchor in new_anchors:
                    clocks[anchor] = net
                continue
            if anchor not in new_anchors and dict(new_words[anchor])[pin] == dict(old_words[anchor])[pin]:
                continue
            if anchor in new_anchors and pin == "RESET_B":
                peers = sorted(name for name, load_pin in netlist.loads[net]
                               if load_pin == "RESET_B" and name not in new_anchors and name in layout.cells)
                same_unit = [name for name in peers if name.rsplit(".", 1)[0] == anchor.rsplit(".", 1)[0]]
                if same_unit or peers:
                    lines.append(f"eco_reset_peer {tcl_word(anchor)} {tcl_word((same_unit or peers)[0])}")
                    continue
            lines.append(f"eco_connect {tcl_word(anchor)} {pin} {reference(net)}")
        if anchor in new_anchors:
            for pin, net in netlist.cells[anchor][1].items():
                if netlist.driver.get(net, (None,))[0] == anchor:
                    lines.append(f"eco_connect {tcl_word(anchor)} {pin} {reference(net)}")
    lines.append("")
    lines.append("# Clock siblings: registers of the layout on the same clock net")
    for anchor, net in clocks.items():
        siblings = sorted(name for name, pin in netlist.loads[net]
                          if pin == "CLK" and name not in new_anchors and netlist.is_anchor(name))
        same_unit = [name for name in siblings if name.rsplit(".", 1)[0] == anchor.rsplit(".", 1)[0]]
        chosen = same_unit or siblings
        if not chosen:
            sys.exit(f"eco_cones: new register {anchor} has no clock sibling")
        lines.append(f"eco_clock_siblings {tcl_word(anchor)} {{{' '.join(tcl_word(name) for name in chosen[:64])}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return gates + inverters


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="database edit to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    directions, functions = read_liberty(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    old_anchors, old_values = simulate(old, directions, functions, args.seed)
    new_anchors_inputs, new_values = simulate(new, directions, functions, args.seed)

    removed = sorted(name for name in old_anchors if name not in new_anchors_inputs)
    if removed:
        sys.exit(f"eco_cones: anchors gone from the new netlist: {' '.join(removed[:10])}")
    new_anchors = sorted(name for name in new_anchors_inputs if name not in old_anchors)
    changed = sorted(name for name in new_anchors_inputs
                     if name in new_anchors or new_anchors_inputs[name] != old_anchors[name])

    scan_twins = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
                  "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
    unsupported = [name for name in new_anchors if new.cells[name][0] not in scan_twins]
    if unsupported:
        sys.exit(f"eco_cones: new anchors that are not flops: {' '.join(unsupported[:10])}")

    full_cones = set()
    for anchor in changed:
        full_cones.update(cone_cells(new, directions, anchor))
    layout_anchors, layout_values = simulate(layout, directions, functions, args.seed)
    reuse = reusable_nets(new, new_values, layout, layout_values, full_cones)
    gates = write_edit(args.tcl, new, directions, changed, new_anchors, scan_twins, args.prefix, reuse, layout,
                       new_anchors_inputs, old_anchors)

    old_gates = set()
    for anchor in changed:
        if anchor not in new_anchors:
            old_gates.update(cone_cells(old, directions, anchor))
    with open(args.report, "w") as handle:
        handle.write(f"anchors compared      {len(new_anchors_inputs)} ({WIDTH} random words, seed {args.seed})\n")
        handle.write(f"anchors changed       {len(changed)}\n")
        handle.write(f"registers added       {len(new_anchors)}\n")
        handle.write(f"gates in new cones    {len(full_cones)}\n")
        handle.write(f"nets reused           {len(reuse)}\n")
        handle.write(f"gates copied          {len(gates)}\n")
        handle.write(f"gates in old cones    {len(old_gates)}\n")
        for name in changed:
            handle.write(f"{'new' if name in new_anchors else 'changed'} {name}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
