#!/usr/bin/env python3

import argparse
import importlib.util
import itertools
import re
import sys
from pathlib import Path

spec = importlib.util.spec_from_file_location("eco_cones", Path(__file__).resolve().parent.parent / "eco" / "cones.py")
cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cones)

MASK = cones.MASK
CUT_SIZE = 5
CUTS_KEPT = 40
CONE_LIMIT = 400
# allowance in um for the distance from a cell's origin in the DEF to its pins
CELL_MARGIN = 3.0
# a spare's stage at SS, for the leaves' arrivals
STAGE_PS = 80.0
SPARE = re.compile(r"^(spare_g\d+)_(\w+)$")
FLOP = "SDFHx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
# masters of the spare mix that the mapping may use; the buffers and the
# hold cell are left for repair
GATES = ["INVx1", "NAND2x1", "NOR2x1", "NAND3x1", "NOR3x1", "AO32x1", "OA211x2", "AO22x1", "XOR2xp5", "XNOR2xp5"]
BITS = {"const": int, "not": lambda a: 1 - a, "and": lambda a, b: a & b, "or": lambda a, b: a | b,
        "xor": lambda a, b: a ^ b}


def fail(text):
    sys.exit(f"rehearsal: {text}")


# functions of the liberty as trees
def parse_function(text):
    tokens = re.findall(r"\w+|[()!*+^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        else:
            node = ("const", token == "1") if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "(", "!") or (peek() is not None and re.fullmatch(r"\w+", peek())):
            if peek() == "*":
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor_term()
        while peek() == "+":
            take()
            node = ("or", node, xor_term())
        return node

    return expression()


# The liberty gives and-or and or-and cells as sums of products, which
# would hide their structure from the mapping, so they are read in the
# factored form that their names give.
def factored(master, inputs, function):
    match = re.match(r"^(AOI|OAI|AO|OA)(\d+)x", master)
    tree = parse_function(function)
    if not match:
        return tree
    groups = {}
    for pin in inputs:
        groups.setdefault(pin[0], []).append(("pin", pin))
    sizes = [int(digit) for digit in match.group(2)]
    if [len(groups[letter]) for letter in sorted(groups)] != sizes:
        return tree
    inner, outer = ("and", "or") if match.group(1).startswith("AO") else ("or", "and")
    terms = []
    for letter in sorted(groups):
        term = groups[letter][0]
        for pin in groups[letter][1:]:
            term = (inner, term, pin)
        terms.append(term)
    result = terms[0]
    for term in terms[1:]:
        result = (outer, result, term)
    if match.group(1).endswith("I"):
        result = ("not", result)
    for minterm in range(1 << len(inputs)):
        pins = {pin: (minterm >> index) & 1 for index, pin in enumerate(inputs)}
        if evaluate(result, pins, BITS) != evaluate(tree, pins, BITS):
            return tree
    return result


def evaluate(tree, pins, ops):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return ops["const"](tree[1])
    if kind == "not":
        return ops["not"](evaluate(tree[1], pins, ops))
    left, right = evaluate(tree[1], pins, ops), evaluate(tree[2], pins, ops)
    return ops[kind](left, right)


# and-inverter graph of the cones; a literal is twice the node plus its sign
class Graph:
    def __init__(self):
        self.nodes = [("const",)]
        self.values = [0]
        self.hashed = {}
        self.leaves = {}

    def value(self, literal):
        value = self.values[literal >> 1]
        return value ^ MASK if literal & 1 else value

    def leaf(self, key, value):
        if key not in self.leaves:
            self.nodes.append(("leaf", key))
            self.values.append(value)
            self.leaves[key] = len(self.nodes) - 1
        return 2 * self.leaves[key]

    def conj(self, a, b, reuse):
        if a == 0 or b == 0 or a == (b ^ 1):
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        a, b = min(a, b), max(a, b)
        if (a, b) in self.hashed:
            return self.hashed[(a, b)]
        value = self.value(a) & self.value(b)
        literal = reuse(value)
        if literal is None:
            self.nodes.append(("and", a, b))
            self.values.append(value)
            literal = 2 * (len(self.nodes) - 1)
        self.hashed[(a, b)] = literal
        return literal

    def ops(self, reuse):
        return {
            "const": lambda flag: 1 if flag else 0,
            "not": lambda a: a ^ 1,
            "and": lambda a, b: self.conj(a, b, reuse),
            "or": lambda a, b: self.conj(a ^ 1, b ^ 1, reuse) ^ 1,
            "xor": lambda a, b: self.conj(self.conj(a, b ^ 1, reuse) ^ 1, self.conj(a ^ 1, b, reuse) ^ 1, reuse) ^ 1,
        }


# Each tree of single-fanout ands in a root's cone is flattened and built
# again in groups of the root's arity, earliest inputs first. A root of
# arity 0 keeps the structure of the changed netlist.
def balance(graph, roots, arities, reuse, late=None):
    arity_of = {}
    for root, arity in zip(roots, arities):
        for node in cone_order(graph, [root]):
            arity_of.setdefault(node, arity)
    fanout = {}
    for node in cone_order(graph, roots):
        if graph.nodes[node][0] == "and":
            for literal in graph.nodes[node][1:]:
                fanout[literal >> 1] = fanout.get(literal >> 1, 0) + 1
    for root in roots:
        fanout[root >> 1] = fanout.get(root >> 1, 0) + 1
    result = Graph()
    done = {0: (0, 0)}
    for node in cone_order(graph, roots):
        kind = graph.nodes[node]
        if kind[0] == "leaf":
            done[node] = (result.leaf(kind[1], graph.values[node]), (late or {}).get(kind[1], 0.0))
            continue
        if kind[0] != "and":
            continue
        arity = arity_of[node]
        if arity == 0:
            first, second = (done[literal >> 1] for literal in kind[1:])
            done[node] = (result.conj(first[0] ^ (kind[1] & 1), second[0] ^ (kind[2] & 1), reuse),
                          max(first[1], second[1]) + 1)
            continue
        inputs = []
        stack = list(kind[1:])
        while stack:
            literal = stack.pop()
            child = literal >> 1
            if not literal & 1 and graph.nodes[child][0] == "and" and fanout.get(child, 0) == 1:
                stack.extend(graph.nodes[child][1:])
            else:
                new, level = done[child]
                inputs.append((level, new ^ (literal & 1)))
        inputs.sort()
        while len(inputs) > 1:
            group, inputs = inputs[:arity], inputs[arity:]
            literal = group[0][1]
            for _, other in group[1:]:
                literal = result.conj(literal, other, reuse)
            inputs.append((max(level for level, _ in group) + 1, literal))
            inputs.sort()
        done[node] = (inputs[0][1], inputs[0][0])
    return result, [done[root >> 1][0] ^ (root & 1) for root in roots]


# spare library: every tie setting of each master's inputs, by the truth
# table of its free inputs
def truth_table(tree, inputs, setting):
    size = sum(1 for item in setting if item == "free")
    table = 0
    for minterm in range(1 << size):
        pins = {}
        index = 0
        for pin, item in zip(inputs, setting):
            if item == "free":
                pins[pin] = (minterm >> index) & 1
                index += 1
            else:
                pins[pin] = item
        if evaluate(tree, pins, BITS):
            table |= 1 << minterm
    return size, table


def depends_on_all(size, table):
    for var in range(size):
        for minterm in range(1 << size):
            if not (minterm >> var) & 1 and ((table >> minterm) & 1) != ((table >> (minterm | 1 << var)) & 1):
                break
        else:
            return False
    return True


def transform(table, size, order, signs):
    result = 0
    for minterm in range(1 << size):
        source = 0
        for var in range(size):
            source |= (((minterm >> order[var]) & 1) ^ ((signs >> var) & 1)) << var
        if (table >> source) & 1:
            result |= 1 << minterm
    return result


def spare_library(cells):
    library = {}
    for short in GATES:
        master = f"{short}_ASAP7_75t_R"
        cell = cells[master]
        inputs = cell["inputs"]
        output = next(iter(cell["outputs"]))
        tree = parse_function(cell["outputs"][output])
        settings = {}
        for setting in itertools.product(("free", 0, 1), repeat=len(inputs)):
            size, table = truth_table(tree, inputs, setting)
            if size == 0 or not depends_on_all(size, table):
                continue
            ties = sum(1 for item in setting if item != "free")
            if (size, table) not in settings or ties < settings[(size, table)][0]:
                settings[(size, table)] = (ties, setting)
        for (size, table), (_, setting) in settings.items():
            for order in itertools.permutations(range(size)):
                for signs in range(1 << size):
                    key = (size, transform(table, size, order, signs))
                    library.setdefault(key, []).append((master, output, inputs, setting, order, signs))
    return library


# cuts and mapping
def cone_order(graph, roots):
    order, seen = [], set()
    stack = [(root >> 1, False) for root in roots]
    while stack:
        node, done = stack.pop()
        if done:
            order.append(node)
            continue
        if node in seen:
            continue
        seen.add(node)
        stack.append((node, True))
        if graph.nodes[node][0] == "and":
            stack.append((graph.nodes[node][1] >> 1, False))
            stack.append((graph.nodes[node][2] >> 1, False))
    return order


def node_table(graph, node, cut, memo):
    if node in memo:
        return memo[node]
    size = len(cut)
    full = (1 << (1 << size)) - 1
    if node in cut:
        index = cut.index(node)
        table = 0
        for minterm in range(1 << size):
            if (minterm >> index) & 1:
                table |= 1 << minterm
        memo[node] = table
        return table
    kind = graph.nodes[node]
    if kind[0] == "const":
        memo[node] = 0
        return 0
    if kind[0] != "and":
        raise ValueError("cut does not cover its cone")
    tables = []
    for literal in kind[1:]:
        table = node_table(graph, literal >> 1, cut, memo)
        tables.append(table ^ full if literal & 1 else table)
    memo[node] = tables[0] & tables[1]
    return memo[node]


def enumerate_cuts(graph, order):
    cuts = {}
    for node in order:
        if graph.nodes[node][0] != "and":
            cuts[node] = [(node,)]
            continue
        left, right = graph.nodes[node][1] >> 1, graph.nodes[node][2] >> 1
        merged = set()
        for first in cuts[left]:
            for second in cuts[right]:
                union = tuple(sorted(set(first) | set(second)))
                if len(union) <= CUT_SIZE:
                    merged.add(union)
        kept = []
        for cut in sorted(merged, key=len):
            if not any(set(other) <= set(cut) for other in kept):
                kept.append(cut)
        cuts[node] = kept[:CUTS_KEPT] + [(node,)]
    return cuts


# cover of the cones by spare masters, in as few cells as each master's
# supply allows and within relax levels of the fastest cover
def map_cones(graph, roots, library, supply, relax, complements, weights=None):
    order = cone_order(graph, roots)
    cuts = enumerate_cuts(graph, order)
    structural = {}
    for node in order:
        if graph.nodes[node][0] == "and":
            for literal in graph.nodes[node][1:]:
                structural[literal >> 1] = structural.get(literal >> 1, 0) + 1
    for root in roots:
        structural[root >> 1] = structural.get(root >> 1, 0) + 1
    inverters = library.get((1, 1), [])
    weights = weights or {}

    # candidates of each node and sign: a cell on one of its cuts, whose
    # inputs are other nodes in either sign, or an inverter of the other sign
    candidates = {}
    for node in order:
        if graph.nodes[node][0] != "and":
            continue
        for sign in (0, 1):
            found = []
            for cut in cuts[node][:-1]:
                size = len(cut)
                table = node_table(graph, node, list(cut), {})
                if sign:
                    table ^= (1 << (1 << size)) - 1
                for match in library.get((size, table), []):
                    children = tuple((cut[match[4][var]], (match[5] >> var) & 1) for var in range(size))
                    found.append(("cell", match, children))
            candidates[(node, sign)] = found

    def is_leaf(node):
        return graph.nodes[node][0] != "and"

    choice = {}
    for node in order:
        if is_leaf(node):
            choice[(node, 0)] = ("source",)
            choice[(node, 1)] = ("source",) if node in complements else ("invert", inverters[0])

    def children(key, item):
        if item[0] == "cell":
            return item[2]
        if item[0] == "invert":
            return ((key[0], 1 - key[1]),)
        return ()

    def options(key):
        if is_leaf(key[0]):
            return [choice[key]] if choice[key][0] == "source" else [("invert", match) for match in inverters]
        items = list(candidates[key])
        other = (key[0], 1 - key[1])
        if other in choice and choice[other][0] != "invert":
            items += [("invert", match) for match in inverters]
        return items

    depth = {}
    flow = {}

    def measure(key, item, refs):
        parts = children(key, item)
        if item[0] == "source":
            return 0, 0.0
        arrival = 1 + max(depth[part] for part in parts)
        area = weights.get(item[1][0], 1.0) + sum(flow[part] / max(1, refs.get(part[0], 1)) for part in parts)
        return arrival, area

    def flow_pass(bound, refs):
        for node in order:
            for sign in (0, 1):
                key = (node, sign)
                scored = [(measure(key, item, refs), item) for item in options(key)]
                if bound is None:
                    best = min(scored, key=lambda entry: (entry[0][0], entry[0][1]))
                else:
                    within = [entry for entry in scored if entry[0][0] <= bound[key] + relax]
                    best = min(within, key=lambda entry: (entry[0][1], entry[0][0])) if within \
                        else min(scored, key=lambda entry: entry[0][0])
                choice[key] = best[1]
                depth[key], flow[key] = best[0]

    # references of the cover, with the use of each master: a cell past
    # its master's supply costs as much as a hundred
    refs = {}
    usage = {}

    def reference(key):
        refs[key] = refs.get(key, 0) + 1
        if refs[key] > 1:
            return 0.0
        item = choice[key]
        area = 0.0
        if item[0] != "source":
            master = item[1][0]
            area = weights.get(master, 1.0) + (0.0 if usage.get(master, 0) < supply.get(master, 0) else 100.0)
            usage[master] = usage.get(master, 0) + 1
        return area + sum(reference(part) for part in children(key, item))

    def release(key):
        refs[key] -= 1
        if refs[key] > 0:
            return
        item = choice[key]
        if item[0] != "source":
            usage[item[1][0]] -= 1
        for part in children(key, item):
            release(part)

    def root_keys():
        return [(root >> 1, root & 1) for root in roots if graph.nodes[root >> 1][0] != "const"]

    def cover_refs():
        refs.clear()
        usage.clear()
        for key in root_keys():
            reference(key)
        counts = {}
        for (node, _), number in refs.items():
            if number:
                counts[node] = counts.get(node, 0) + number
        return counts

    flow_pass(None, structural)
    bound = dict(depth)
    for _ in range(2):
        counts = cover_refs()
        flow_pass(bound, {node: max(structural.get(node, 1), counts.get(node, 0)) for node in structural})

    for _ in range(6):
        cover_refs()
        for node in order:
            for sign in (0, 1):
                key = (node, sign)
                if refs.get(key, 0) == 0 or choice[key][0] == "source":
                    continue
                for part in children(key, choice[key]):
                    release(part)
                master = choice[key][1][0]
                usage[master] -= 1
                best = None
                for item in options(key):
                    parts = children(key, item)
                    arrival = 1 + max(depth[part] for part in parts)
                    area = weights.get(item[1][0], 1.0) + \
                        (0.0 if usage.get(item[1][0], 0) < supply.get(item[1][0], 0) else 100.0)
                    usage[item[1][0]] = usage.get(item[1][0], 0) + 1
                    area += sum(reference(part) for part in parts)
                    for part in parts:
                        release(part)
                    usage[item[1][0]] -= 1
                    score = (area + 3.0 * max(0, arrival - bound[key] - relax), arrival)
                    if best is None or score < best[0]:
                        best = (score, item, arrival)
                choice[key] = best[1]
                depth[key] = best[2]
                usage[best[1][1][0]] = usage.get(best[1][1][0], 0) + 1
                for part in children(key, choice[key]):
                    reference(part)
    cover_refs()

    # cover
    gates = []
    made = {}

    def realize(node, sign):
        if (node, sign) in made:
            return made[(node, sign)]
        if graph.nodes[node][0] == "const":
            made[(node, sign)] = ("tie", sign)
            return made[(node, sign)]
        item = choice[(node, sign)]
        if item[0] == "source":
            made[(node, sign)] = ("leaf", graph.nodes[node][1] if sign == 0 else complements[node])
            return made[(node, sign)]
        master, output, inputs, setting, _, _ = item[1]
        sources = [realize(*part) for part in children((node, sign), item)]
        pins = {}
        for pin, entry in zip(inputs, setting):
            pins[pin] = sources.pop(0) if entry == "free" else ("tie", entry)
        gates.append({"master": master, "output": output, "pins": pins})
        made[(node, sign)] = ("gate", len(gates) - 1)
        return made[(node, sign)]

    outputs = [realize(root >> 1, root & 1) for root in roots]
    levels = {}
    for index, gate in enumerate(gates):
        levels[index] = 1 + max((levels[item[1]] for item in gate["pins"].values() if item[0] == "gate"), default=0)
    levels = max(levels.values(), default=0)
    short = {master: number - supply.get(master, 0) for master, number in usage.items()
             if number > supply.get(master, 0)}
    return gates, outputs, levels, short


# columns, one to each row, of least total cost, by the Hungarian method
def assignment(cost):
    rows, columns = len(cost), len(cost[0])
    row_price = [0.0] * (rows + 1)
    column_price = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [float("inf")] * (columns + 1)
        used = [False] * (columns + 1)
        previous = [0] * (columns + 1)
        while True:
            used[column] = True
            current = owner[column]
            delta, step = float("inf"), 0
            for other in range(1, columns + 1):
                if used[other]:
                    continue
                reduced = cost[current - 1][other - 1] - row_price[current] - column_price[other]
                if reduced < least[other]:
                    least[other] = reduced
                    previous[other] = column
                if least[other] < delta:
                    delta, step = least[other], other
            for other in range(columns + 1):
                if used[other]:
                    row_price[owner[other]] += delta
                    column_price[other] -= delta
                else:
                    least[other] -= delta
            column = step
            if owner[column] == 0:
                break
        while column:
            back = previous[column]
            owner[column] = owner[back]
            column = back
    result = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


# placement of the layout, from its DEF
def read_def(path):
    places, ports = {}, {}
    units = 1000.0
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                statement = ""
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
                if words[1] == "PINS" and places:
                    break
                continue
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            name = text.split()[1].replace("\\", "")
            match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not match:
                continue
            point = (int(match.group(1)) / units, int(match.group(2)) / units)
            if section == "COMPONENTS":
                places[name] = point
            else:
                ports[name] = point
    return places, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the RTL without the change")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the RTL with the change")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro abstracts, for their output pins")
    parser.add_argument("--reach", type=float, default=45.0,
                        help="largest distance in um from the cones' centre to a spare that they may use")
    parser.add_argument("--arrivals", help="latest arrival in ps at each net of the routed top, from its slow corner")
    parser.add_argument("--prefix", default="rehearsal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = cones.liberty_cells(args.platform)
    cones.macro_outputs(args.lef)
    held = {"scan_en": 0}
    netlists = {}
    for role, path in (("base", args.base), ("changed", args.changed), ("layout", args.layout)):
        netlist = cones.Netlist(path, cells)
        netlist.build()
        netlists[role] = netlist
    base, changed, layout = netlists["base"], netlists["changed"], netlists["layout"]
    simulations = {role: cones.Simulation(netlist, held) for role, netlist in netlists.items()}

    # endpoints whose next state differs from the base
    old_points = cones.endpoints(base)
    new_points = cones.endpoints(changed)
    differing = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            differing.append((key, "new"))
        elif simulations["changed"].value(net) != simulations["base"].value(old_points[key]):
            differing.append((key, "changed"))
    for key in sorted(set(old_points) - set(new_points)):
        fail(f"endpoint {key} of the base is gone from the changed netlist")
    if not differing:
        fail("no register, macro input or output port differs between the base and the changed netlist")
    for key, kind in differing:
        print(f"endpoint {kind}: {key}")
        if "/" not in key:
            fail(f"output port {key} differs; only register inputs are rebuilt")
        inst = key.rsplit("/", 1)[0]
        if inst not in layout.insts:
            fail(f"register {inst} not found in the layout")

    # layout nets that the cones may use
    # A net whose values the base also has is taken anywhere. A net of the
    # layout that the base lacks is taken only where it reads nothing beyond
    # what the changed register reads in the base (the read-out's other
    # terms and stages, for example), so that every gate of the change
    # itself is built again from spares.
    base_sim = simulations["base"]
    base_values = set()
    for net in base.driver:
        base_values.add(base_sim.value(net))
    for port, kind in base.ports.items():
        if kind == "input":
            base_values.add(base_sim.value(port))
    layout_sim = simulations["layout"]
    classes = {}
    layout_only = {}
    for net, (inst, _) in layout.driver.items():
        master = layout.insts[inst][0]
        if master.startswith(("TIE", "FILLER", "TAPCELL")) or SPARE.match(inst):
            continue
        value = layout_sim.value(net)
        ones = bin(value).count("1")
        if ones < cones.MIN_ONES or cones.VECTORS - ones < cones.MIN_ONES:
            continue
        if value in base_values:
            classes.setdefault(value, []).append(net)
        else:
            layout_only.setdefault(value, []).append(net)
    for port, kind in layout.ports.items():
        if kind == "input" and port not in held:
            value = layout_sim.value(port)
            if value in base_values:
                classes.setdefault(value, []).append(port)

    # new registers, each built from a spare flop
    new_flops = {}
    for key, kind in differing:
        if kind == "new":
            inst = key.rsplit("/", 1)[0]
            master = changed.insts[inst][0]
            if not re.match(r"^(DFFHQN|DFFHQ|SDFH)", master):
                fail(f"new register {inst} is a {master}; only rising-edge flops are rebuilt")
            new_flops[inst] = master

    # cones as one graph
    graph = Graph()
    class_id = {}
    class_value = {}

    def reuse(value):
        for candidate, sign in ((value, 0), (value ^ MASK, 1)):
            if candidate in classes:
                key = class_id.setdefault(candidate, f"class_{len(class_id)}")
                class_value[key] = candidate
                print(f"leaf: {key} {'inverted ' if sign else ''}{' '.join(classes[candidate][:4])}")
                return graph.leaf(key, candidate) | sign
        return None

    # registers, macros and input ports that a net reads
    def support(netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in netlist.aliases:
                inputs = [netlist.aliases[current]]
                own = set()
            elif current in netlist.ports and netlist.ports[current] == "input":
                inputs, own = [], {current}
            elif current not in netlist.driver:
                inputs, own = [], set()
            else:
                inst, _ = netlist.driver[current]
                master, connections = netlist.insts[inst]
                if netlist.is_state(master):
                    inputs, own = [], {inst}
                else:
                    inputs = [connections[pin] for pin in netlist.cells[master]["inputs"] if pin in connections]
                    own = set()
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            memo[current] = frozenset(own.union(*(memo[item] for item in inputs)))
        return memo[net]

    base_memo = {}
    changed_memo = {}
    base_reads = [frozenset()]

    def keep(net, value):
        for candidate, sign in ((value, 0), (value ^ MASK, 1)):
            if candidate not in layout_only or not support(changed, net, changed_memo) <= base_reads[0]:
                continue
            classes[candidate] = layout_only.pop(candidate)
            key = class_id.setdefault(candidate, f"class_{len(class_id)}")
            class_value[key] = candidate
            print(f"kept: {key} {'inverted ' if sign else ''}{' '.join(classes[candidate][:4])}, "
                  f"which reads only what the register reads in the base")
            return graph.leaf(key, candidate) | sign
        return None

    changed_sim = simulations["changed"]
    literals = {}
    trees = {}
    count = [0]

    def signal(net):
        if net in literals:
            return literals[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return 1
        if net in changed.aliases:
            literals[net] = signal(changed.aliases[net])
            return literals[net]
        value = changed_sim.value(net)
        driver = changed.driver.get(net)
        if driver and driver[0] in new_flops:
            inst, pin = driver
            literal = graph.leaf(f"flop:{inst}", value if pin == "QN" else value ^ MASK)
            literals[net] = literal if pin == "QN" else literal ^ 1
            return literals[net]
        if driver and changed.insts[driver[0]][0].startswith("TIE"):
            inst, pin = driver
            layout_net = layout.insts.get(inst, (None, {}))[1].get(pin)
            if layout_net is None:
                fail(f"tie cell {inst} of the changed netlist drives no net in the layout")
            literals[net] = graph.leaf(f"net:{layout_net}", value)
            return literals[net]
        literal = reuse(value)
        if literal is None:
            literal = keep(net, value)
        if literal is not None:
            literals[net] = literal
            return literal
        if driver is None:
            fail(f"net {net} of the changed netlist has no driver and no copy in the layout")
        inst, pin = driver
        master, connections = changed.insts[inst]
        if changed.is_state(master):
            fail(f"register or macro {inst} of the changed netlist not found in the layout")
        count[0] += 1
        print(f"copied: {inst} {master}")
        if count[0] > CONE_LIMIT:
            fail(f"the cones pass {CONE_LIMIT} gates of the changed netlist")
        if (master, pin) not in trees:
            trees[(master, pin)] = factored(master, cells[master]["inputs"], cells[master]["outputs"][pin])
        pins = {name: signal(connections[name]) if name in connections else 0 for name in cells[master]["inputs"]}
        literal = evaluate(trees[(master, pin)], pins, graph.ops(reuse))
        if graph.value(literal) != value:
            fail(f"the graph of {inst} disagrees with its simulation")
        literals[net] = literal
        return literal

    sys.setrecursionlimit(20000)
    roots = []
    for key, kind in differing:
        base_reads[0] = support(base, old_points[key], base_memo) if kind == "changed" else frozenset()
        roots.append(signal(new_points[key]))
    print(f"cones: {len(differing)} endpoints, {count[0]} gates of the changed netlist, "
          f"{len(graph.leaves)} leaves, {sum(1 for node in graph.nodes if node[0] == 'and')} and-nodes")

    # spares of the layout that are free: every input on its group's ties,
    # the output open
    places, ports = read_def(args.def_path)
    free = {}
    taken = 0
    for inst, (master, connections) in layout.insts.items():
        match = SPARE.match(inst)
        if not match or master.startswith("TIE"):
            continue
        group = match.group(1)
        cell = cells.get(master)
        outputs = set(cell["outputs"]) | ({"QN"} if master == FLOP else set())
        ties = {f"{group}_high", f"{group}_low"}
        used = any(pin in outputs and net for pin, net in connections.items()) or \
            any(pin not in outputs and net not in ties for pin, net in connections.items())
        if used:
            taken += 1
            continue
        if inst not in places:
            fail(f"spare {inst} has no place in the DEF")
        free.setdefault(master, []).append((inst, group, places[inst]))
    print("spares free: " + ", ".join(f"{master.split('_')[0]} {len(items)}" for master, items in sorted(free.items()))
          + f"; {taken} in use")

    # A connection is measured to the nearest pin of the net, where the
    # router joins it.
    def pins_of_net(net):
        points = [places[inst] for inst, _ in [layout.driver.get(net, (None, None))] + layout.loads.get(net, [])
                  if inst in places]
        if net in ports:
            points.append(ports[net])
        if not points:
            fail(f"layout net {net} has no placed pin")
        return points

    def reach_of(net, here):
        return min(distance(point, here) for point in pins_of_net(net))

    def nearest(nets, here):
        return min(nets, key=lambda net: reach_of(net, here))

    def leaf_nets(key):
        if key.startswith("net:"):
            return [key[4:]]
        return classes[class_value[key]]

    endpoint_places = {}
    for key, kind in differing:
        inst = key.rsplit("/", 1)[0]
        if inst in new_flops:
            continue
        if inst not in places:
            fail(f"register {inst} has no place in the DEF")
        endpoint_places[key] = places[inst]
    points = list(endpoint_places.values())
    middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    for key in graph.leaves:
        if not key.startswith("flop:"):
            net = nearest(leaf_nets(key), middle)
            points.append(min(pins_of_net(net), key=lambda point: distance(point, middle)))
    centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    nearby = {master: [item for item in items if distance(item[2], centre) <= args.reach]
              for master, items in free.items()}
    supply = {master: len(items) for master, items in nearby.items()}
    print(f"spares within {args.reach:.0f} um of the cones' centre {centre[0]:.1f} {centre[1]:.1f}: "
          + ", ".join(f"{master.split('_')[0]} {number}" for master, number in sorted(supply.items())))
    for inst in new_flops:
        if not supply.get(FLOP):
            fail(f"no free {FLOP} spare within {args.reach:.0f} um of {centre[0]:.1f} {centre[1]:.1f} for {inst}")

    # leaves that arrive late, in stages of a spare, from the earliest copy
    # of each at the routed top's slow corner; they join each and-tree last
    # Counting them in the mapping's depth as well let it deepen the decode
    # of the early leaves, which then missed setup at SS by 32 ps.
    arrivals = {}
    if args.arrivals:
        for line in Path(args.arrivals).read_text().splitlines():
            name, value = line.rsplit(" ", 1)
            arrivals[name] = float(value)
        if not arrivals:
            fail(f"{args.arrivals} holds no arrival")
    leaf_arrival = {}
    for key in graph.leaves:
        if key.startswith("flop:"):
            continue
        net = nearest(leaf_nets(key), centre)
        known = [arrivals[net]] if net in arrivals else [arrivals[other] for other in leaf_nets(key) if other in arrivals]
        if known:
            leaf_arrival[key] = min(known)
    earliest = min(leaf_arrival.values(), default=0.0)
    late_by_key = {key: (value - earliest) / STAGE_PS for key, value in leaf_arrival.items()}
    if arrivals:
        latest = sorted(leaf_arrival.items(), key=lambda item: -item[1])[:3]
        print("arrivals: latest leaves " + ", ".join(f"{nearest(leaf_nets(key), centre)} {value:.0f} ps"
                                                      for key, value in latest)
              + f", earliest {earliest:.0f} ps")

    # leaves whose complement the layout also has within reach; a far
    # complement costs more than a spare inverter
    complement_of = {}
    for key in list(graph.leaves):
        if key in class_value and (class_value[key] ^ MASK) in classes:
            other = class_value[key] ^ MASK
            far = min(reach_of(net, centre) for net in classes[other])
            if far > args.reach:
                print(f"complement: {classes[other][0]} of {leaf_nets(key)[0]} not taken, {far:.1f} um from the centre")
                continue
            name = class_id.setdefault(other, f"class_{len(class_id)}")
            class_value[name] = other
            complement_of[key] = name

    library = spare_library(cells)
    clusters = []
    for index, root in enumerate(roots):
        cone = set(cone_order(graph, [root]))
        for cluster in clusters:
            if cluster["cone"] & cone and any(graph.nodes[node][0] == "and" for node in cluster["cone"] & cone):
                cluster["roots"].append(index)
                cluster["cone"] |= cone
                break
        else:
            clusters.append({"roots": [index], "cone": cone})

    # mapping onto the spare masters near the cones: each group of roots
    # keeps the structure of the changed netlist or is rebuilt in groups of
    # two, three or four inputs, and masters in short supply are made dearer,
    # until a cover fits the supply or the least short one is kept
    def cover(supply):
        best = None
        for combination in itertools.product((0, 2, 3, 4), repeat=len(clusters)):
            arities = [0] * len(roots)
            for cluster, arity in zip(clusters, combination):
                for index in cluster["roots"]:
                    arities[index] = arity
            trial_graph, trial_roots = balance(graph, roots, arities, lambda value: None, late_by_key)
            complements = {node: complement_of[kind[1]] for node, kind in enumerate(trial_graph.nodes)
                           if kind[0] == "leaf" and kind[1] in complement_of}
            weights = {}
            for _ in range(10):
                trial = map_cones(trial_graph, trial_roots, library, supply, 1, complements, weights)
                score = (sum(trial[3].values()), len(trial[0]), trial[2])
                if best is None or score < best[0]:
                    best = (score, trial, combination)
                if not trial[3]:
                    break
                for master in trial[3]:
                    weights[master] = weights.get(master, 1.0) * 1.3
        return best

    # assignment of each cell to a spare within reach of the cones' centre
    _, (gates, outputs, depth, short), combination = cover(supply)
    if short:
        needed = {master: sum(1 for gate in gates if gate["master"] == master) for master in short}
        fail("not enough spares within reach: " + ", ".join(
            f"{master} {needed[master]} needed, {supply.get(master, 0)} free within {args.reach:.0f} um "
            f"of {centre[0]:.1f} {centre[1]:.1f}" for master in sorted(short)))
    flop_gates = {}
    for inst in new_flops:
        gates.append({"master": FLOP, "output": "QN", "pins": {}, "flop": inst})
        flop_gates[inst] = len(gates) - 1
    for index, (key, kind) in enumerate(differing):
        inst = key.rsplit("/", 1)[0]
        if inst in flop_gates:
            gates[flop_gates[inst]]["pins"]["D"] = outputs[index]

    def source_point(item):
        if item[0] == "leaf":
            if item[1].startswith("flop:"):
                return ("gate", flop_gates[item[1][5:]])
            return ("leaf", leaf_nets(item[1]))
        return item

    # targets: the mean place of every pin that a cell shares a net with
    neighbours = [[] for _ in gates]
    fixed = [[] for _ in gates]
    for index, gate in enumerate(gates):
        for pin, item in gate["pins"].items():
            item = source_point(item)
            if item[0] == "gate":
                neighbours[index].append(item[1])
                neighbours[item[1]].append(index)
            elif item[0] == "leaf":
                fixed[index].append(("nets", item[1]))
    for index, (key, kind) in enumerate(differing):
        item = source_point(outputs[index])
        if key in endpoint_places and item[0] == "gate":
            fixed[item[1]].append(("point", endpoint_places[key]))
    target = [centre for _ in gates]
    spot = [None for _ in gates]

    def links(index, here):
        points = []
        for kind, item in fixed[index]:
            if kind == "point":
                points.append(item)
            else:
                points.append(min((point for net in item for point in pins_of_net(net)),
                                  key=lambda point: distance(point, here)))
        return points + [spot[other] or target[other] for other in neighbours[index]]

    def retarget():
        for index in range(len(gates)):
            points = links(index, spot[index] or target[index])
            if points:
                target[index] = (sum(point[0] for point in points) / len(points),
                                 sum(point[1] for point in points) / len(points))

    for _ in range(30):
        retarget()

    # each master's cells take its spares by least total distance, and a
    # connection past the reach less the cells' width costs ten times over
    def cost_of(index, here):
        over = sum(max(0.0, distance(here, point) - args.reach + CELL_MARGIN) for point in links(index, here))
        return distance(here, target[index]) + 10.0 * over

    assigned = [None for _ in gates]
    for _ in range(6):
        for master in sorted({gate["master"] for gate in gates}):
            members = [index for index, gate in enumerate(gates) if gate["master"] == master]
            options = nearby[master]
            cost = [[cost_of(index, item[2]) for item in options] for index in members]
            for index, column in zip(members, assignment(cost)):
                assigned[index] = options[column]
                spot[index] = options[column][2]
        retarget()

    # connections, each leaf taken from its copy nearest to the spare
    # A far copy of a leaf, however early, would hang a long wire on its
    # driver, as the first runs of the release 1.1 change found.
    names = {index: f"{args.prefix}_net_{index + 1}" for index in range(len(gates))}

    def reference(item, here):
        if item[0] == "tie":
            return ("tie", "high" if item[1] else "low")
        item = source_point(item)
        if item[0] == "gate":
            return ("new", names[item[1]])
        return ("net", nearest(item[1], here))

    demand = {}
    for gate in gates:
        demand[gate["master"]] = demand.get(gate["master"], 0) + 1
    for cluster, arity in zip(clusters, combination):
        print(f"structure: {', '.join(differing[index][0] for index in cluster['roots'])}: "
              f"{'as synthesized' if arity == 0 else f'and-trees in groups of {arity}'}")
    print(f"mapped: {len(gates)} spares, {depth} cells deep: "
          + ", ".join(f"{master.split('_')[0]} {number}" for master, number in sorted(demand.items())))
    worst = max(distance(choice[2], target[index]) for index, choice in enumerate(assigned))
    longest = max(distance(spot[index], point) for index in range(len(gates)) for point in links(index, spot[index]))
    print(f"assigned: groups {' '.join(sorted({choice[1] for choice in assigned}))}, each spare within "
          f"{args.reach:.0f} um of the cones' centre and at most {worst:.1f} um from its pins' centre; "
          f"longest connection {longest:.1f} um")

    def word(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/rehearsal/rebuild.py from {args.changed}, {args.base} and {args.layout}\n")
        out.write("set rehearsal_cells {\n")
        for index, gate in enumerate(gates):
            inst, group, here = assigned[index]
            pins = []
            for pin, item in gate["pins"].items():
                kind, name = reference(item, here)
                pins.append(f"{pin} {{{kind} {word(name)}}}")
            pins.append(f"{gate['output']} {{new {word(names[index])}}}")
            flop = gate.get("flop", "")
            out.write(f"    {{{inst} {gate['master']} {word(flop)} {{{' '.join(pins)}}}}}\n")
            print(f"cell: {inst} {gate['master']} at {here[0]:.1f} {here[1]:.1f}, "
                  f"{distance(here, target[index]):.1f} um from its pins' centre" + (f", for {flop}" if flop else ""))
        out.write("}\n")
        out.write("set rehearsal_connects {\n")
        for index, (key, kind) in enumerate(differing):
            inst, pin = key.rsplit("/", 1)
            if inst in new_flops:
                continue
            kind_, name = reference(outputs[index], endpoint_places[key])
            if kind_ == "tie":
                fail(f"{key} would be tied constant, which no spare serves")
            out.write(f"    {{{word(inst)} {pin} {{{kind_} {word(name)}}}}}\n")
        out.write("}\n")
        out.write("set rehearsal_replaced {\n")
        for inst in new_flops:
            out.write(f"    {{{word(inst)} {assigned[flop_gates[inst]][0]}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
