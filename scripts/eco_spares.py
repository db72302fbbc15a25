#!/usr/bin/env python3
# ============================================================================
# eco_spares.py  Metal-only patch on the spare cells of a routed layout
# ============================================================================
"""Write the database edit that makes a functional change from spare cells.

The changed registers are found as in eco_cones.py. Each changed register
input gets the smallest patch that turns the layout's present net into the
new function: an OR, an AND or a multiplexer with that net, or the new
netlist's cone where no such form fits. The patch is mapped onto the spare
cell types alone, checked against the new netlist on random words, and each
mapped cell takes the nearest free spare of its type. A new register takes
the spare flop nearest its unit and is spliced into the scan chain of a flop
on its own clock leaf.
"""

import argparse
import copy
import itertools
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as cones  # noqa: E402

SPARE_KINDS = {
    "sg13g2_inv_1": ["inv_0", "inv_1"],
    "sg13g2_nand2_1": ["nand2_0", "nand2_1"],
    "sg13g2_nor2_1": ["nor2_0", "nor2_1"],
    "sg13g2_a21oi_1": ["a21oi"],
    "sg13g2_mux2_1": ["mux2"],
    "sg13g2_buf_2": ["buf"],
}
SPARE_FLOP = "sg13g2_sdfrbpq_1"
MAX_FANOUT = 8
OUTPUT_PIN = {"sg13g2_inv_1": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_a21oi_1": "Y",
              "sg13g2_mux2_1": "X", "sg13g2_buf_2": "X", SPARE_FLOP: "Q"}
# A stop that ends training sets train_done only when four register
# fields meet, about one fair word in 2,700, which 16,384 words missed.
WIDTH = 65536
MASK = (1 << WIDTH) - 1
cones.WIDTH = WIDTH
cones.MASK = MASK


def fail(message):
    sys.exit(f"eco_spares: {message}")


class Unreachable(Exception):
    pass


def ones(word):
    return bin(word).count("1")


def informative(word):
    return 16 < ones(word) < WIDTH - 16


# ----------------------------------------------------------------------------
# Placement of the base layout
# ----------------------------------------------------------------------------
def read_def_places(path):
    places = {}
    masters = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
    if not places:
        fail(f"no placed components in {path}")
    return places, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Patch forms
# ----------------------------------------------------------------------------
class Patch:
    """Combinational patch: sources are layout references, gates are
    expressions over sources and other gates, targets are register pins."""

    def __init__(self):
        self.sources = {}
        self.source_words = {}
        self.expressions = {}
        self.targets = {}

    def source(self, reference, word):
        if reference not in self.sources:
            self.sources[reference] = f"in_{len(self.sources)}"
            self.source_words[self.sources[reference]] = word
        return self.sources[reference]

    def gate(self, expression):
        for name, existing in self.expressions.items():
            if existing == expression:
                return name
        name = f"n_{len(self.expressions)}"
        self.expressions[name] = expression
        return name


def verilog_expression(function, scope):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: scope.get(match.group(1), match.group(1)), text)
    return "(" + text + ")"


class Deriver:
    def __init__(self, new, new_values, layout, layout_values, directions, functions, places, new_anchors,
                 new_check, layout_check):
        self.new = new
        self.new_values = new_values
        self.layout = layout
        self.layout_values = layout_values
        self.new_check = new_check
        self.layout_check = layout_check
        self.banned = set()
        self.used = []
        self.target_checks = {}
        self.directions = directions
        self.functions = functions
        self.places = places
        self.new_anchors = new_anchors
        self.patch = Patch()
        self.by_word = defaultdict(list)
        for net, word in layout_values.items():
            source = layout.driver.get(net)
            if source is None or not informative(word):
                continue
            self.by_word[word].append(source)
        self.cost_cache = {}
        self.cone_nets = []
        self.register_words = {}
        for anchor in new_anchors:
            for pin, net in new.cells[anchor][1].items():
                if new.driver.get(net) == (anchor, pin):
                    self.register_words[("new_register", anchor, pin)] = new_values[net]

    # A net of the new netlist as a layout source, directly or through an
    # inverter, or None where the layout has no net with its word.
    def layout_match(self, net, near):
        word = self.new_values.get(net)
        source = self.new.driver.get(net)
        if source is not None and source[0] in self.new_anchors:
            return ("new_register", source[0], source[1]), False
        if source is not None and self.new.is_anchor(source[0]):
            if source[0] not in self.layout.cells:
                raise Unreachable(f"anchor {source[0]} is in neither layout nor the new registers")
            return ("pin", source[0], source[1]), False
        if source is None:
            if net in self.new.ports:
                raise Unreachable(f"the patch would read port {net} directly, which the pad ring does not allow")
            raise Unreachable(f"net {net} of the new netlist has no driver")
        if word is None or not informative(word):
            return None, False
        check = self.new_check.get(net)
        for candidate, inverted in ((word, False), (word ^ MASK, True)):
            if candidate in self.by_word:
                sources = [item for item in self.by_word[candidate]
                           if self.layout_check.get(self.layout.cells[item[0]][1][item[1]]) == (check ^ MASK if inverted else check)]
                if not sources:
                    continue
                best = min(sources, key=lambda item: (distance(self.places.get(item[0], near), near), item))
                return ("pin", best[0], best[1]), inverted
        return None, False

    # Words of a patch source on the second, independent draw
    def check_word(self, reference):
        kind, cell, pin = reference
        if kind == "new_register":
            return self.new_check[self.new.cells[cell][1][pin]]
        return self.layout_check[self.layout.cells[cell][1][pin]]

    # Gates that the new netlist's cone of a net costs, up to the layout's
    # nets and the anchors
    def cone_cost(self, net, limit=200):
        if net in self.cost_cache:
            return self.cost_cache[net]
        seen = set()
        stack = [net]
        while stack and len(seen) <= limit:
            current = stack.pop()
            try:
                reference, _ = self.layout_match(current, (0, 0))
            except Unreachable:
                seen = set(range(limit + 1))
                break
            if reference is not None:
                continue
            cell, _ = self.new.driver[current]
            if cell in seen:
                continue
            seen.add(cell)
            stack.extend(net_in for _, net_in in self.new.inputs(cell, self.directions))
        cost = len(seen) if len(seen) <= limit else math.inf
        self.cost_cache[net] = cost
        return cost

    # The patch signal of a new-netlist net, with its cone copied as
    # expressions where the layout lacks it
    def build(self, net, near):
        reference, inverted = self.layout_match(net, near)
        if reference is not None:
            word = self.new_values[net] ^ (MASK if inverted else 0)
            name = self.patch.source(reference, word)
            return self.patch.gate(f"(~{name})") if inverted else name
        cell, pin = self.new.driver[net]
        master = self.new.cells[cell][0]
        scope = {}
        for pin_in, net_in in self.new.inputs(cell, self.directions):
            scope[pin_in] = self.build(net_in, near)
        return self.patch.gate(verilog_expression(self.functions[master][pin], scope))

    def layout_source(self, anchor, pin):
        net = self.layout.cells[anchor][1].get(pin)
        if net is None:
            fail(f"{anchor} has no net on {pin} in the layout")
        return self.patch.source(("pin_net", anchor, pin), self.layout_values[net]), self.layout_values[net]

    # Candidate nets for a form, cheapest first: layout nets cost nothing,
    # nets of the new netlist cost their cone.
    # Among equal costs the net with the fewest ones is taken, which for a
    # select is the tightest cover of the change.
    def candidates(self, test, near, limit=8, max_cost=math.inf):
        found = []
        for word, sources in self.by_word.items():
            if test(word) and ("layout", sources[0]) not in self.banned:
                found.append((0, ones(word), "layout", sources[0]))
        for net in self.cone_nets:
            word = self.new_values.get(net, 0)
            if informative(word) and test(word) and ("new", net) not in self.banned:
                cost = self.cone_cost(net)
                if cost <= max_cost:
                    found.append((cost, ones(word), "new", net))
        found.sort(key=lambda item: (item[0], item[1], item[2], str(item[3])))
        return [(cost, kind, item) for cost, _, kind, item in found[:limit]]

    def signal(self, candidate, near):
        cost, kind, item = candidate
        self.used.append((kind, item))
        if kind == "layout":
            word = self.layout_values[self.layout.cells[item[0]][1][item[1]]]
            return self.patch.source(("pin", item[0], item[1]), word)
        return self.build(item, near)

    # Release nets at which the new netlist's cone of a net is cut
    def cone_leaves(self, net, near, limit=400):
        leaves = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return {}
            try:
                reference, _ = self.layout_match(current, near)
            except Unreachable:
                return {}
            if reference is not None:
                leaves[current] = reference
                continue
            cell, _ = self.new.driver[current]
            stack.extend(net_in for _, net_in in self.new.inputs(cell, self.directions))
        return leaves

    # A product of up to three literals that, ORed into the present net (or,
    # inverted, ANDed with it), gives the target on both draws. Every
    # literal must be 1 wherever the product must be, so the pool is the
    # cone's leaves and the tightest release nets that pass that test.
    def product_form(self, anchor, pin, target, word, near):
        target_check = self.target_checks[(anchor, pin)]
        word_check = self.layout_check[self.layout.cells[anchor][1][pin]]
        leaves = self.cone_leaves(self.new.cells[anchor][1][pin], near)
        for kind in ("or", "and"):
            if kind == "or" and target & ~word & MASK == 0 and word & ~target & MASK == 0:
                continue
            if kind == "or" and word & ~target & MASK:
                continue
            if kind == "and" and target & ~word & MASK:
                continue
            must = target & ~word & MASK if kind == "or" else word & ~target & MASK
            pool = {}
            for net in sorted(leaves):
                for inverted in (False, True):
                    value = self.new_values[net] ^ (MASK if inverted else 0)
                    if must & ~value & MASK == 0:
                        pool[("new", net, inverted)] = (value, self.new_check[net] ^ (MASK if inverted else 0))
            for inverted in (False, True):
                flip = MASK if inverted else 0
                for cost, source_kind, item in self.candidates(lambda a: must & ~(a ^ flip) & MASK == 0, near, 48,
                                                               max_cost=0):
                    if source_kind == "new":
                        pool[("new", item, inverted)] = (self.new_values[item] ^ flip, self.new_check[item] ^ flip)
                        continue
                    net = self.layout.cells[item[0]][1][item[1]]
                    pool[("layout", item, inverted)] = (self.layout_values[net] ^ flip, self.layout_check[net] ^ flip)
            literals = sorted(pool.items(), key=lambda entry: (ones(entry[1][0]), str(entry[0])))
            for size in (1, 2, 3):
                for chosen in itertools.combinations(literals, size):
                    product = MASK
                    product_check = MASK
                    for _, (value, check) in chosen:
                        product &= value
                        product_check &= check
                    if kind == "or":
                        good = (word | product) == target and (word_check | product_check) == target_check
                    else:
                        good = (word & ~product & MASK) == target and (word_check & ~product_check & MASK) == target_check
                    if good:
                        return kind, [key for key, _ in chosen]
        return None

    def derive(self, anchor, pin, target, near):
        present, word = self.layout_source(anchor, pin)
        if target == word:
            return present, "unchanged"
        forms = []
        if target & ~word & MASK == 0:
            care = word
            best = self.candidates(lambda x: (x ^ target) & care == 0, near, 1)
            if best:
                forms.append((best[0][0], "and", best))
        if word & ~target & MASK == 0:
            care = ~word & MASK
            best = self.candidates(lambda x: (x ^ target) & care == 0, near, 1)
            if best:
                forms.append((best[0][0], "or", best))
            # A term of two release nets: x = a & b or x = a & ~b, where a
            # covers every bit that the term must set
            rise = target & care
            if not forms or min(form[0] for form in forms) > 1:
                for first in self.candidates(lambda a: rise & ~a & MASK == 0, near, 24, max_cost=0):
                    first_word = self.word_of(first)
                    spill = first_word & ~target & care
                    for inverted in (False, True):
                        if inverted:
                            test = lambda b: rise & b == 0 and spill & ~b & MASK == 0
                        else:
                            test = lambda b: rise & ~b & MASK == 0 and spill & b == 0
                        second = self.candidates(test, near, 1, max_cost=0)
                        if second:
                            forms.append((2, "or_and", (first, second[0], inverted)))
                            break
                    if any(form[1] == "or_and" for form in forms):
                        break
            # A term gated by a new register: x = r & s or x = ~r & s
            for reference, register_word in self.register_words.items():
                for inverted in (False, True):
                    gate_word = register_word ^ (MASK if inverted else 0)
                    if target & care & ~gate_word & MASK:
                        continue
                    inside = care & gate_word
                    best = self.candidates(lambda x: (x ^ target) & inside == 0, near, 1)
                    if best:
                        forms.append((best[0][0] + 1, "or_gated", (reference, inverted, best)))
        differ = target ^ word
        if not forms or min(form[0] for form in forms) > 0:
            selects = self.candidates(lambda s: differ & ~s & MASK == 0, near, 30, max_cost=4)
            for select in selects:
                select_word = self.word_of(select)
                values = self.candidates(lambda y: (y ^ target) & select_word == 0, near, 1, max_cost=8)
                if values:
                    forms.append((select[0] + values[0][0], "mux", [select, values[0]]))
                    if select[0] + values[0][0] == 0:
                        break
        if not forms or min(form[0] for form in forms) > 1:
            product = self.product_form(anchor, pin, target, word, near)
            if product and (not forms or len(product[1]) < min(form[0] for form in forms)):
                kind, chosen = product
                terms = []
                for source_kind, item, inverted in chosen:
                    if source_kind == "new":
                        term = self.build(item, near)
                    else:
                        term = self.signal((0, "layout", item), near)
                    terms.append(self.patch.gate(f"(~{term})") if inverted else term)
                    self.used.append((source_kind, item))
                term = self.patch.gate("(" + " & ".join(terms) + ")") if len(terms) > 1 else terms[0]
                if kind == "or":
                    return self.patch.gate(f"({present} | {term})"), "or product"
                return self.patch.gate(f"({present} & ~{term})"), "and product"
        if not forms:
            return None, "cone"
        forms.sort(key=lambda item: (item[0], item[1]))
        cost, kind, chosen = forms[0]
        if kind == "and":
            return self.patch.gate(f"({present} & {self.signal(chosen[0], near)})"), "and"
        if kind == "or":
            return self.patch.gate(f"({present} | {self.signal(chosen[0], near)})"), "or"
        if kind == "or_and":
            first, second, inverted = chosen
            second_signal = self.signal(second, near)
            if inverted:
                second_signal = self.patch.gate(f"(~{second_signal})")
            term = self.patch.gate(f"({self.signal(first, near)} & {second_signal})")
            return self.patch.gate(f"({present} | {term})"), "or"
        if kind == "or_gated":
            reference, inverted, best = chosen
            register = self.patch.source(reference, self.register_words[reference])
            if inverted:
                register = self.patch.gate(f"(~{register})")
            term = self.patch.gate(f"({register} & {self.signal(best[0], near)})")
            return self.patch.gate(f"({present} | {term})"), "or"
        select = self.signal(chosen[0], near)
        value = self.signal(chosen[1], near)
        return self.patch.gate(f"({select} ? {value} : {present})"), "mux"

    def word_of(self, candidate):
        cost, kind, item = candidate
        if kind == "layout":
            return self.layout_values[self.layout.cells[item[0]][1][item[1]]]
        return self.new_values[item]


# ----------------------------------------------------------------------------
# Random-word evaluation of a patch
# ----------------------------------------------------------------------------
def evaluate_expressions(patch, words=None):
    values = dict(patch.source_words if words is None else words)
    for name, expression in patch.expressions.items():
        text = re.sub(r"\(([^()?]+) \? ([^()]+) : ([^()]+)\)", r"((\1 & \2) | (~\1 & \3))", expression)
        text = re.sub(r"\b(in_\d+|n_\d+)\b", lambda match: f"V['{match.group(1)}']", text)
        values[name] = eval(text, {"__builtins__": {}}, {"V": values}) & MASK
    return values


# ----------------------------------------------------------------------------
# Mapping onto spare types
# ----------------------------------------------------------------------------
def write_patch_module(path, patch):
    inputs = sorted(patch.source_words, key=lambda name: int(name.split("_")[1]))
    outputs = [f"out_{index}" for index in range(len(patch.targets))]
    lines = ["module eco_patch ("]
    lines.append(",\n".join([f"  input  wire {name}" for name in inputs] + [f"  output wire {name}" for name in outputs]))
    lines.append(");")
    for name in patch.expressions:
        lines.append(f"  wire {name};")
    for name, expression in patch.expressions.items():
        lines.append(f"  assign {name} = {expression};")
    for index, (key, signal) in enumerate(patch.targets.items()):
        lines.append(f"  assign out_{index} = {signal};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return inputs, outputs


def read_mapped(path, directions):
    with open(path) as handle:
        text = handle.read()
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[cones.net_token(match.group(1))] = cones.net_token(match.group(2))
    netlist = cones.Netlist(path, directions)
    for name, (master, pins) in netlist.cells.items():
        if master not in SPARE_KINDS:
            fail(f"the mapping used {master} ({name}), which is no spare type")
    return netlist, aliases


def simulate_mapped(netlist, aliases, inputs, directions, functions):
    values = dict(inputs)
    order = list(netlist.cells)
    compiled = {}
    for _ in range(len(order) + 1):
        progress = False
        for cell in order:
            master, pins = netlist.cells[cell]
            out_pin = OUTPUT_PIN[master]
            out_net = pins.get(out_pin)
            if out_net is None or out_net in values:
                continue
            scope = {}
            ready = True
            for pin, net in pins.items():
                if pin == out_pin:
                    continue
                net = aliases.get(net, net)
                if net not in values:
                    ready = False
                    break
                scope[pin] = values[net]
            if not ready:
                continue
            key = (master, out_pin)
            if key not in compiled:
                compiled[key] = cones.compile_function(functions[master][out_pin])
            scope["MASK"] = MASK
            values[out_net] = eval(compiled[key], {"__builtins__": {}}, scope) & MASK
            progress = True
        if not progress:
            break
    for name, target in aliases.items():
        if target in values:
            values[name] = values[target]
    return values


# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
def free_spares(layout, places):
    free = defaultdict(list)
    for name, (master, pins) in layout.cells.items():
        match = re.match(r"^spare_(\d+)_(\w+)$", name)
        if not match or master not in OUTPUT_PIN:
            continue
        if OUTPUT_PIN[master] in pins:
            continue
        if name not in places:
            fail(f"spare {name} has no place in the base layout")
        free[master].append(name)
    return free


def tcl_word(text):
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base layout")
    parser.add_argument("--chains", required=True, help="scan chain order of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="command that maps PATCH.v to OUT.v on the spare types")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    directions, functions = cones.read_liberty(args.liberty)
    old = cones.Netlist(args.old, directions)
    new = cones.Netlist(args.new, directions)
    layout = cones.Netlist(args.layout, directions)
    places, masters = read_def_places(args.def_file)
    old_inputs, _ = cones.simulate(old, directions, functions, args.seed)
    new_inputs, new_values = cones.simulate(new, directions, functions, args.seed)
    _, layout_values = cones.simulate(layout, directions, functions, args.seed)

    # A second, independent draw checks every choice made on the first, so
    # that a net which meets a form only by chance is not taken.
    check_inputs, new_check = cones.simulate(new, directions, functions, args.seed + 1)
    _, layout_check = cones.simulate(layout, directions, functions, args.seed + 1)

    removed = sorted(name for name in old_inputs if name not in new_inputs)
    if removed:
        fail(f"anchors gone from the new netlist: {' '.join(removed[:10])}")
    new_anchors = sorted(name for name in new_inputs if name not in old_inputs)
    changed = sorted(name for name in new_inputs if name in new_anchors or new_inputs[name] != old_inputs[name])
    for name in new_anchors:
        if new.cells[name][0] not in ("sg13g2_dfrbpq_1", "sg13g2_dfrbp_1"):
            fail(f"new anchor {name} is a {new.cells[name][0]}, which no spare flop can take")

    # New registers take the free spare flop nearest their unit.
    spares = free_spares(layout, places)
    registers = {}
    for name in new_anchors:
        unit = name.rsplit(".", 1)[0] + "."
        members = [places[cell] for cell in layout.cells if cell.startswith(unit) and cell in places]
        if not members:
            fail(f"unit {unit} of {name} has no placed cells")
        centre = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
        if not spares[SPARE_FLOP]:
            fail("no free spare flop is left")
        flop = min(spares[SPARE_FLOP], key=lambda cell: (distance(places[cell], centre), cell))
        spares[SPARE_FLOP].remove(flop)
        registers[name] = flop

    # Patch of every changed register input
    deriver = Deriver(new, new_values, layout, layout_values, directions, functions, places, set(new_anchors),
                      new_check, layout_check)
    # Nets of the new netlist that may serve a patch: those of the changed
    # registers' cones
    cone_nets = set()
    for anchor in changed:
        for cell in cones.cone_cells(new, directions, anchor):
            cone_nets.update(new.cells[cell][1].values())
        cone_nets.update(net for _, net in new.inputs(anchor, directions))
    deriver.cone_nets = sorted(cone_nets)
    def passes_check(signal, target_check):
        words = {name: deriver.check_word(reference) for reference, name in deriver.patch.sources.items()}
        return evaluate_expressions(deriver.patch, words)[signal] == target_check

    forms = []
    held_words = {}
    rejected = 0
    for anchor in changed:
        near = places[registers.get(anchor, anchor)]
        for pin, target in new_inputs[anchor]:
            if pin == "CLK":
                continue
            target_check = dict(check_inputs[anchor])[pin]
            deriver.target_checks[(anchor, pin)] = target_check
            if anchor in registers:
                if pin == "RESET_B":
                    continue
                net = new.cells[anchor][1][pin]
                signal = deriver.build(net, near)
                if not passes_check(signal, target_check):
                    fail(f"the cone of {anchor} {pin} fails the second draw")
                deriver.patch.targets[(anchor, pin)] = signal
                forms.append((anchor, pin, "cone"))
                held_words[(anchor, pin)] = target
                continue
            if dict(old_inputs[anchor])[pin] == target:
                continue

            # A form that fails the second draw has its nets barred and is
            # sought again, and the new netlist's cone is the last resort.
            for attempt in range(40):
                saved = copy.deepcopy((deriver.patch.sources, deriver.patch.source_words, deriver.patch.expressions))
                deriver.used = []
                signal, form = deriver.derive(anchor, pin, target, near)
                if signal is None:
                    break
                if passes_check(signal, target_check):
                    break
                rejected += 1
                deriver.banned.update(deriver.used)
                deriver.patch.sources, deriver.patch.source_words, deriver.patch.expressions = saved
                signal = None
            if signal is None:
                net = new.cells[anchor][1][pin]
                signal, form = deriver.build(net, near), "cone"
                if not passes_check(signal, target_check):
                    fail(f"the cone of {anchor} {pin} fails the second draw")
            deriver.patch.targets[(anchor, pin)] = signal
            forms.append((anchor, pin, form))
            held_words[(anchor, pin)] = target
    patch = deriver.patch

    # New registers read in the patch take their spare flop's output word.
    extra = {}
    for reference, name in patch.sources.items():
        if reference[0] == "new_register":
            extra[name] = new_values[new.cells[reference[1]][1][reference[2]]]
    for key, word in extra.items():
        patch.source_words[key] = word
    values = evaluate_expressions(patch)
    for key, signal in patch.targets.items():
        if values[signal] != held_words[key]:
            fail(f"the patch for {key[0]} {key[1]} differs from the new netlist")

    # Mapping onto the spare types, and the same check on its netlist
    patch_file = os.path.join(args.work, "patch.v")
    mapped_file = os.path.join(args.work, "patch_mapped.v")
    inputs, outputs = write_patch_module(patch_file, patch)
    excluded = os.path.join(args.work, "excluded_cells.txt")
    with open(excluded, "w") as handle:
        for master in sorted(directions):
            if master.startswith("sg13g2_") and master not in SPARE_KINDS:
                handle.write(master + "\n")
    command = args.map.replace("PATCH.v", patch_file).replace("OUT.v", mapped_file).replace("EXCLUDED.txt", excluded)
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    with open(os.path.join(args.work, "map.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(mapped_file):
        fail(f"the mapping failed, see {args.work}/map.log")
    mapped, aliases = read_mapped(mapped_file, directions)
    mapped_values = simulate_mapped(mapped, aliases, patch.source_words, directions, functions)
    for index, key in enumerate(patch.targets):
        if mapped_values.get(f"out_{index}") != held_words[key]:
            fail(f"the mapped patch for {key[0]} {key[1]} differs from the new netlist")

    # Fanout of the release nets that the patch reads. A net that would pass
    # the limit hands its new loads to another release net of the same
    # function on both draws, the nearest with room.
    def layout_net(reference):
        return layout.cells[reference[1]][1][reference[2]]

    def fanout(net):
        return len(layout.loads.get(net, []))

    added = defaultdict(int)
    for cell, (master, pins) in mapped.cells.items():
        for pin, net in pins.items():
            net = aliases.get(net, net)
            if net.startswith("in_") and pin != OUTPUT_PIN[master]:
                added[net] += 1
    for index in range(len(patch.targets)):
        target = aliases.get(f"out_{index}", f"out_{index}")
        if target.startswith("in_"):
            added[target] += 1
    load_change = defaultdict(int)
    for reference, name in patch.sources.items():
        if reference[0] == "new_register":
            continue
        load_change[layout_net(reference)] += added[name]
        if reference[0] == "pin_net":
            load_change[layout_net(reference)] -= 1
    for reference, name in list(patch.sources.items()):
        if reference[0] != "pin":
            continue
        net = layout_net(reference)
        if fanout(net) + load_change[net] <= MAX_FANOUT or load_change[net] <= 0:
            continue
        word, check = layout_values[net], layout_check[net]
        near = places[reference[1]]
        others = [(cell, pin) for cell, pin in deriver.by_word.get(word, [])
                  if layout_check[layout.cells[cell][1][pin]] == check
                  and fanout(layout.cells[cell][1][pin]) + load_change[layout.cells[cell][1][pin]] + added[name] <= MAX_FANOUT]
        if not others:
            fail(f"net {net} would drive {fanout(net) + load_change[net]} loads, and no net of the same function has room")
        cell, pin = min(others, key=lambda item: (distance(places.get(item[0], near), near), item))
        load_change[net] -= added[name]
        load_change[layout.cells[cell][1][pin]] += added[name]
        del patch.sources[reference]
        patch.sources[("pin", cell, pin)] = name

    # Places of sources and targets
    def reference_place(reference):
        kind = reference[0]
        if kind == "new_register":
            return places[registers[reference[1]]]
        return places.get(reference[1])

    source_place = {name: reference_place(reference) for reference, name in patch.sources.items()}
    target_place = {f"out_{index}": places[registers.get(key[0], key[0])] for index, key in enumerate(patch.targets)}

    # Estimated places of the mapped cells: the mean of their neighbours, a
    # few rounds so that chains spread between their ends
    net_pins = defaultdict(list)
    for cell, (master, pins) in mapped.cells.items():
        for pin, net in pins.items():
            net_pins[aliases.get(net, net)].append(cell)
    fixed = {}
    fixed.update({name: place for name, place in source_place.items() if place})
    fixed.update(target_place)
    estimate = {}
    centre = [sum(p[0] for p in fixed.values()) / len(fixed), sum(p[1] for p in fixed.values()) / len(fixed)]
    for cell in mapped.cells:
        estimate[cell] = tuple(centre)

    def neighbour_places(cell, chosen):
        points = []
        for pin, net in mapped.cells[cell][1].items():
            net = aliases.get(net, net)
            if net in fixed:
                points.append(fixed[net])
            for other in net_pins[net]:
                if other != cell:
                    points.append(chosen.get(other, estimate[other]))
        return points

    for _ in range(20):
        for cell in mapped.cells:
            points = neighbour_places(cell, {})
            if points:
                estimate[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Nearest free spare by wire length to its neighbours, cells with the
    # most fixed neighbours first
    chosen_place = {}
    assignment = {}
    order = sorted(mapped.cells, key=lambda cell: (-sum(1 for pin, net in mapped.cells[cell][1].items()
                                                         if aliases.get(net, net) in fixed), cell))
    for cell in order:
        master = mapped.cells[cell][0]
        pool = spares[master]
        if not pool:
            fail(f"no free spare {master} is left for {cell}")
        points = neighbour_places(cell, chosen_place)
        nearest = sorted(pool, key=lambda spare: distance(places[spare], estimate[cell]))[:12]
        best = min(nearest, key=lambda spare: (sum(distance(places[spare], p) for p in points), spare))
        pool.remove(best)
        assignment[cell] = best
        chosen_place[cell] = places[best]

    # ------------------------------------------------------------------------
    # Database edit
    # ------------------------------------------------------------------------
    lines = ["# Database edit written by scripts/eco_spares.py", ""]
    lines.append("# Nets read before any pin moves")
    net_variable = {}
    for reference, name in sorted(patch.sources.items(), key=lambda item: int(item[1].split("_")[1])):
        kind = reference[0]
        if kind == "new_register":
            continue
        if kind == "pin_net":
            lines.append(f"set net({name}) [metal_pin_net {tcl_word(reference[1])} {reference[2]}]")
        else:
            lines.append(f"set net({name}) [metal_pin_net {tcl_word(reference[1])} {reference[2]}]")
        net_variable[name] = f"$net({name})"
    reset_nets = {}
    for anchor, flop in registers.items():
        reset_word = dict(new_inputs[anchor])["RESET_B"]
        peers = [cell for cell in layout.cells if cell.startswith(anchor.rsplit(".", 1)[0] + ".")
                 and "RESET_B" in layout.cells[cell][1]
                 and layout_values.get(layout.cells[cell][1]["RESET_B"]) == reset_word and cell in places
                 and fanout(layout.cells[cell][1]["RESET_B"]) + load_change[layout.cells[cell][1]["RESET_B"]] < MAX_FANOUT]
        if not peers:
            fail(f"no register of the unit of {anchor} has its reset")
        peer = min(peers, key=lambda cell: (distance(places[cell], places[flop]), cell))
        load_change[layout.cells[peer][1]["RESET_B"]] += 1
        reset_nets[anchor] = peer
        lines.append(f"set reset({flop}) [metal_pin_net {tcl_word(peer)} RESET_B]")
    lines.append("")
    lines.append("# New nets")
    new_nets = {}
    for anchor, flop in registers.items():
        new_nets[("register", anchor)] = f"eco_{flop}_q"
        lines.append(f"set net(q_{flop}) [metal_new_net eco_{flop}_q]")
    for reference, name in patch.sources.items():
        if reference[0] == "new_register":
            net_variable[name] = f"$net(q_{registers[reference[1]]})"
    internal = {}
    for cell, (master, pins) in mapped.cells.items():
        out_net = pins[OUTPUT_PIN[master]]
        internal[out_net] = f"eco_{assignment[cell]}"
        lines.append(f"set net({out_net}) [metal_new_net eco_{assignment[cell]}]")
        net_variable[out_net] = f"$net({out_net})"
    for name, target in aliases.items():
        if target in net_variable:
            net_variable[name] = net_variable[target]
    lines.append("")
    lines.append("# Spare pins")
    for cell in sorted(mapped.cells, key=lambda cell: assignment[cell]):
        master, pins = mapped.cells[cell]
        for pin, net in sorted(pins.items()):
            net = aliases.get(net, net)
            if net not in net_variable:
                fail(f"net {net} of mapped cell {cell} has no source")
            lines.append(f"metal_connect {tcl_word(assignment[cell])} {pin} {net_variable[net]}")
    lines.append("")
    lines.append("# Register pins")
    for index, key in enumerate(patch.targets):
        anchor, pin = key
        cell = registers.get(anchor, anchor)
        lines.append(f"metal_connect {tcl_word(cell)} {pin} {net_variable[f'out_{index}']}")
    for anchor, flop in registers.items():
        lines.append(f"metal_connect {tcl_word(flop)} RESET_B $reset({flop})")
        lines.append(f"metal_connect {tcl_word(flop)} Q $net(q_{flop})")

    # Scan: ahead of the nearest chained flop on the same clock leaf
    chain_lines = open(args.chains).read().rstrip("\n").split("\n")
    chained = {}
    for index, line in enumerate(chain_lines):
        if line.startswith("flop "):
            chained[line[5:].replace("\\", "")] = index
    splices = []
    for anchor, flop in registers.items():
        leaf = layout.cells[flop][1].get("CLK")
        siblings = [cell for cell, pin in layout.loads.get(leaf, []) if pin == "CLK" and cell in chained
                    and cell != flop and "SCD" in layout.cells[cell][1]]
        if not siblings:
            fail(f"no chained flop shares the clock net {leaf} of {flop}")
        sibling = min(siblings, key=lambda cell: (distance(places[cell], places[flop]), cell))
        splices.append((flop, sibling, leaf))
        lines.append("")
        lines.append(f"# {flop} joins the chain ahead of {sibling}, on clock net {leaf}")
        lines.append(f"set scan_in [metal_pin_net {tcl_word(sibling)} SCD]")
        enable_word = layout_values[layout.cells[sibling][1]["SCE"]]
        enables = [cell for cell, (master, pins) in layout.cells.items() if "SCE" in pins and cell in places
                   and layout_values.get(pins["SCE"]) == enable_word
                   and fanout(pins["SCE"]) + load_change[pins["SCE"]] < MAX_FANOUT]
        if not enables:
            fail(f"no scan enable net of {sibling}'s function has room for {flop}")
        enable = min(enables, key=lambda cell: (distance(places[cell], places[flop]), cell))
        load_change[layout.cells[enable][1]["SCE"]] += 1
        lines.append(f"set scan_enable [metal_pin_net {tcl_word(enable)} SCE]")
        lines.append(f"metal_connect {tcl_word(flop)} SCD $scan_in")
        lines.append(f"metal_connect {tcl_word(flop)} SCE $scan_enable")
        lines.append(f"metal_connect {tcl_word(sibling)} SCD $net(q_{flop})")
        at = chained[sibling]
        header_at = max(index for index in range(at) if chain_lines[index].startswith("chain "))
        match = re.match(r"^(.* flops )(\d+)(( .*)?)$", chain_lines[header_at])
        if not match:
            fail(f"chain header without a flop count: {chain_lines[header_at]}")
        chain_lines[header_at] = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3) or ''}"
        chain_lines.insert(at, f"flop {flop}")
        chained = {line[5:].replace("\\", ""): index for index, line in enumerate(chain_lines) if line.startswith("flop ")}
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.chains_out, "w") as handle:
        handle.write("\n".join(chain_lines) + "\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    used = defaultdict(list)
    for cell, spare in assignment.items():
        used[mapped.cells[cell][0]].append(spare)
    for anchor, flop in registers.items():
        used[SPARE_FLOP].append(flop)
    groups = sorted({int(re.match(r"spare_(\d+)_", spare).group(1)) for spares_of in used.values() for spare in spares_of})
    wire = 0.0
    for cell in mapped.cells:
        for point in neighbour_places(cell, chosen_place):
            wire += distance(chosen_place[cell], point)
    with open(args.report, "w") as handle:
        handle.write(f"anchors compared      {len(new_inputs)} ({WIDTH} random words, seed {args.seed})\n")
        handle.write(f"anchors changed       {len(changed)}\n")
        handle.write(f"registers added       {len(new_anchors)}\n")
        handle.write(f"patch expressions     {len(patch.expressions)}\n")
        handle.write(f"forms rejected        {rejected} (second draw, seed {args.seed + 1})\n")
        handle.write(f"spare cells used      {sum(len(value) for value in used.values())}\n")
        handle.write(f"spare groups used     {len(groups)} ({' '.join(str(group) for group in groups)})\n")
        handle.write(f"patch wire estimate   {wire / 2:.0f} um\n")
        for anchor, pin, form in forms:
            handle.write(f"form {anchor} {pin} {form}\n")
        for master in sorted(used):
            handle.write(f"type {master} {len(used[master])} {' '.join(sorted(used[master]))}\n")
        for cell in sorted(assignment, key=lambda cell: assignment[cell]):
            x, y = chosen_place[cell]
            handle.write(f"spare {assignment[cell]} {mapped.cells[cell][0]} {x:.1f} {y:.1f}\n")
        for anchor, flop in registers.items():
            x, y = places[flop]
            handle.write(f"register {anchor} {flop} {x:.1f} {y:.1f} reset from {reset_nets[anchor]}\n")
        for flop, sibling, leaf in splices:
            handle.write(f"scan {flop} ahead of {sibling} on {leaf}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
