#!/usr/bin/env python3

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

VECTORS = 1 << 17
MASK = (1 << VECTORS) - 1
# a net is reused only if its values hold both levels this often
MIN_ONES = 24

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK", "clk", "GCLK"}


def liberty_cells(platform):
    cells = {}
    folder = Path(platform) / "lib" / "NLDM"
    for path in sorted(folder.glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        if "SRAM" in path.name or "FAKE" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": [], "outputs": {}})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    if match.group(1) == "input" and pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b(\w+)\b", lambda match: f"v['{match.group(1)}']", text)
    return compile(text, function, "eval")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        self.cells = cells
        self.parse(Path(path).read_text())

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].strip()
        return name

    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts = [part.strip() for part in self.split_top(text[1:-1])]
            result = []
            for part in parts:
                result.extend(self.bits(part))
            return result
        if re.fullmatch(r"\d+'b[01]+", text):
            value = text.split("'b")[1]
            return [f"1'b{digit}" for digit in value]
        name = self.clean(text)
        if name in self.widths and "[" not in name:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_top(text):
        parts, depth, current = [], 0, ""
        for char in text:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        if current.strip():
            parts.append(current)
        return parts

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            self.statement(statement.strip())

    def statement(self, text):
        if not text:
            return
        match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", text, re.S)
        if match:
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = self.clean(name)
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                if kind != "wire":
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{index}]"] = kind
            return
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", text, re.S)
        if match:
            self.aliases[self.bits(match.group(1))[0]] = self.bits(match.group(2))[0]
            return
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", text, re.S)
        if not match:
            raise ValueError(f"{self.path}: cannot read '{text[:80]}'")
        master, name, pins = match.group(1), self.clean(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
            if not net.strip():
                continue
            nets = self.bits(net)
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, bit in enumerate(reversed(nets)):
                    connections[f"{pin}[{index}]"] = bit
        self.insts[name] = (master, connections)

    def build(self):
        for name, (master, connections) in self.insts.items():
            cell = self.cells.get(master)
            for pin, net in connections.items():
                if cell and not self.is_state(master) and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif cell is None or self.is_state(master):
                    base = pin.split("[")[0]
                    if self.is_output_pin(master, base):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_state(self, master):
        return master not in self.cells or bool(SEQUENTIAL.match(master))

    def is_output_pin(self, master, pin):
        if master in self.cells:
            return pin in self.cells[master]["outputs"] or pin in ("Q", "QN", "GCLK")
        return pin in MACRO_OUTPUTS.get(master, set())


MACRO_OUTPUTS = {}


def macro_outputs(lef_paths):
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                MACRO_OUTPUTS.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[.*", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                MACRO_OUTPUTS[macro].add(pin)


def leaf_value(key):
    return random.Random(f"tusker-{key}").getrandbits(VECTORS)


class Simulation:
    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held = held
        self.values = {}
        self.expressions = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = self.step(current)
            if missing:
                stack.extend(missing)
            else:
                stack.pop()
        return self.values[net]

    def step(self, net):
        netlist = self.netlist
        if net == "1'b0":
            self.values[net] = 0
            return None
        if net == "1'b1":
            self.values[net] = MASK
            return None
        if net in netlist.aliases:
            source = netlist.aliases[net]
            if source not in self.values:
                return [source]
            self.values[net] = self.values[source]
            return None
        if net in netlist.ports and netlist.ports[net] == "input":
            self.values[net] = self.held.get(net, leaf_value(net))
            return None
        if net not in netlist.driver:
            self.values[net] = 0
            return None
        inst, pin = netlist.driver[net]
        master, connections = netlist.insts[inst]
        if netlist.is_state(master):
            self.values[net] = leaf_value(f"{inst}/{pin}")
            return None
        cell = netlist.cells[master]
        missing = [connections[p] for p in cell["inputs"] if p in connections and connections[p] not in self.values]
        if missing:
            return missing
        inputs = {p: self.values[connections[p]] if p in connections else 0 for p in cell["inputs"]}
        function = cell["outputs"][pin]
        if (master, pin) not in self.expressions:
            self.expressions[(master, pin)] = python_expression(function) if function.strip() not in ("0", "1") else function.strip()
        expression = self.expressions[(master, pin)]
        if expression == "0":
            result = 0
        elif expression == "1":
            result = MASK
        else:
            result = eval(expression, {}, {"v": inputs}) & MASK
        self.values[net] = result
        return None


def endpoints(netlist):
    points = {}
    for name, (master, connections) in netlist.insts.items():
        if not netlist.is_state(master):
            continue
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base in CLOCK_PINS or base in ("SE", "SI") or netlist.is_output_pin(master, base):
                continue
            if master.startswith(("TAPCELL", "FILLER")):
                continue
            points[f"{name}/{pin}"] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[port] = port
    return points


def cells_out_pins(cells_out, flops_out):
    for gate, master, _, pins in cells_out:
        yield gate, master, pins
    for inst, master, pins in flops_out:
        yield inst, master, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro abstracts, for their output pins")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.platform)
    cell_sites = {}
    for path in sorted((Path(args.platform) / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                cell_sites[macro] = round(float(words[1]) / 0.054)
    macro_outputs(args.lef)
    held = {"scan_en": 0}
    netlists = {}
    for role, path in (("released", args.released), ("changed", args.changed), ("layout", args.layout)):
        netlist = Netlist(path, cells)
        netlist.build()
        netlists[role] = netlist
    released, changed, layout = netlists["released"], netlists["changed"], netlists["layout"]
    simulations = {role: Simulation(netlist, held) for role, netlist in netlists.items()}

    # changed registers
    # Every netlist is simulated on the same random values of its register,
    # macro and input port leaves, so equal values mean an equal function.
    old_points = endpoints(released)
    new_points = endpoints(changed)
    differing = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            differing.append((key, "new"))
        elif simulations["changed"].value(net) != simulations["released"].value(old_points[key]):
            differing.append((key, "changed"))
    for key in sorted(set(old_points) - set(new_points)):
        differing.append((key, "removed"))
    for key, kind in differing:
        print(f"endpoint {kind}: {key}")
    if not differing:
        sys.exit("cones: no register, macro input or output port differs")
    if any(kind == "removed" for _, kind in differing):
        sys.exit("cones: an endpoint of the released netlist is gone")

    # layout nets by their values
    # Every layout net with the same values is a candidate, the patch's
    # session takes the one nearest to the new cell.
    layout_sim = simulations["layout"]
    by_value = {}
    for net, (inst, pin) in layout.driver.items():
        master = layout.insts[inst][0]
        if master.startswith(("TIE", "FILLER", "TAPCELL")):
            continue
        value = layout_sim.value(net)
        ones = bin(value).count("1")
        if ones < MIN_ONES or VECTORS - ones < MIN_ONES:
            continue
        rank = 2 if master.startswith("BUF") else (1 if layout.is_state(master) else 0)
        by_value.setdefault(value, []).append((rank, len(layout.loads.get(net, [])), net))
    for port, kind in layout.ports.items():
        if kind == "input" and port not in held:
            by_value.setdefault(layout_sim.value(port), []).append((3, 0, port))
    for value in by_value:
        by_value[value] = [net for _, _, net in sorted(by_value[value])]

    # cones
    # A cone is copied from the changed netlist down to its leaves, or to a
    # net with the values of a layout net, which is then used instead.
    new_sim = simulations["changed"]
    cells_out = []
    flops_out = []
    reused = {}
    made = {}
    copies = {}
    count = [0]

    def reference(net):
        if net in made:
            return made[net]
        if net in changed.driver:
            inst, pin = changed.driver[net]
            master, connections = changed.insts[inst]
            if changed.is_state(master):
                if inst in layout.insts:
                    layout_net = layout.insts[inst][1].get(pin)
                    if layout_net is None:
                        sys.exit(f"cones: {inst}/{pin} is open in the layout")
                    copies_of = by_value.get(layout_sim.value(layout_net), [])
                    made[net] = ("db", [layout_net] + [other for other in copies_of if other != layout_net])
                    return made[net]
                made[net] = ("new", f"{args.prefix}_{Netlist.clean(inst).split('$')[0].replace('.', '_')}_{pin.lower()}")
                return made[net]
        value = new_sim.value(net)
        if value in by_value:
            reused[net] = by_value[value][0]
            made[net] = ("db", by_value[value])
            return made[net]
        if net in changed.ports:
            made[net] = ("db", [net])
            return made[net]
        inst, pin = changed.driver[net]
        master, connections = changed.insts[inst]
        if inst in copies:
            gate, pins = copies[inst]
            count[0] += 1
            output = ("new", f"{args.prefix}_net_{count[0]}")
            made[net] = output
            pins.append((pin, output))
            return output
        count[0] += 1
        output = ("new", f"{args.prefix}_net_{count[0]}")
        made[net] = output
        gate = f"{args.prefix}_gate_{count[0]}"
        pins = [(pin, output)]
        copies[inst] = (gate, pins)
        for input_pin in cells[master]["inputs"]:
            if input_pin in connections:
                pins.append((input_pin, reference(connections[input_pin])))
        cells_out.append((gate, master, inst, pins))
        return output

    connects = []
    for key, kind in differing:
        if "/" not in key:
            sys.exit(f"cones: output port {key} changed; the patch covers register and macro inputs only")
        inst, pin = key.rsplit("/", 1)
        net = new_points[key]
        if kind == "new":
            master, connections = changed.insts[inst]
            flop_pins = []
            for flop_pin, flop_net in connections.items():
                if flop_pin in CLOCK_PINS:
                    flop_pins.append((flop_pin, ("clock", flop_net)))
            if inst not in [flop[0] for flop in flops_out]:
                flops_out.append((inst, master, flop_pins))
        connects.append((inst, pin, reference(net)))

    # new flops' outputs
    for index, (inst, master, flop_pins) in enumerate(flops_out):
        _, connections = changed.insts[inst]
        for flop_pin, flop_net in connections.items():
            if changed.is_output_pin(master, flop_pin.split("[")[0]) and flop_net in made:
                flop_pins.append((flop_pin, made[flop_net]))

    # gates of the layout that the new cones leave without loads
    loads = {net: set(pins) for net, pins in layout.loads.items()}
    for _, _, pins in cells_out_pins(cells_out, flops_out):
        for pin, (kind, net) in pins:
            if kind == "db":
                loads.setdefault(net[0], set()).add(("eco", pin))
    pending = []
    for inst, pin, _ in connects:
        if inst in layout.insts:
            old_net = layout.insts[inst][1][pin]
            loads[old_net].discard((inst, pin))
            pending.append(old_net)
    dead = []
    losing = set()
    while pending:
        net = pending.pop()
        if loads.get(net):
            losing.add(net)
            continue
        if net not in layout.driver or net in layout.ports:
            continue
        inst, _ = layout.driver[net]
        master, connections = layout.insts[inst]
        if layout.is_state(master) or inst in dead:
            continue
        if any(loads.get(other) for pin, other in connections.items() if pin in cells[master]["outputs"]):
            continue
        dead.append(inst)
        for pin, other in connections.items():
            if pin in cells[master]["inputs"]:
                loads[other].discard((inst, pin))
                pending.append(other)
    for inst in dead:
        print(f"dead: {inst} {layout.insts[inst][0]}")
    touched = {net[0] for _, _, pins in cells_out_pins(cells_out, flops_out) for _, (kind, net) in pins if kind == "db"}
    sites = sum(cell_sites.get(master, 0) for _, master, _ in cells_out_pins(cells_out, flops_out))
    print(f"expected: {len(cells_out) + len(flops_out)} cells added ({sites} sites), {len(dead)} released gates may die, "
          f"{len(touched)} layout nets gain loads, {len(losing - touched)} lose loads")

    for net, layout_net in sorted(reused.items()):
        print(f"reused: {net} as layout net {layout_net}")
    for gate, master, source, pins in cells_out:
        print(f"cell: {gate} {master} (from {source})")
    print(f"cones: {len(differing)} endpoints, {len(cells_out)} gates, {len(flops_out)} flops, {len(reused)} layout nets reused")

    def word(item):
        if isinstance(item, list):
            return "{" + " ".join(word(part) for part in item) + "}"
        return "{" + item + "}"

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco/cones.py from {args.changed} and {args.layout}\n")
        out.write("set eco_endpoints {\n")
        for key, kind in differing:
            out.write(f"    {{{word(key)} {kind}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for gate, master, source, pins in cells_out:
            pin_text = " ".join(f"{pin} {{{kind} {word(net)}}}" for pin, (kind, net) in pins)
            out.write(f"    {{{gate} {master} {word(source)} {{{pin_text}}}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for inst, master, pins in flops_out:
            pin_text = " ".join(f"{pin} {{{kind} {word(net)}}}" for pin, (kind, net) in pins)
            out.write(f"    {{{word(inst)} {master} {{{pin_text}}}}}\n")
        out.write("}\n")
        out.write("set eco_connects {\n")
        for inst, pin, (kind, net) in connects:
            out.write(f"    {{{word(inst)} {pin} {{{kind} {word(net)}}}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
