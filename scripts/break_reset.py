"""Copy a netlist with the synchronous reset of one register tied off.

The core reset's nets are followed from the synchronizer's last flop
through the scan mux and the buffer tree. In the register's D logic, the
first gate input on one of those nets is tied to the constant that leaves
D unknown while the reset is asserted, so the reset no longer reaches the
register and nothing else changes.
"""
import argparse
import re
import sys
from pathlib import Path

from gate_netlist import Functions, Netlist, X

DEPTH = 4


def tree(netlist, functions, source, test_mode):
    """Value of every core reset net while the reset is asserted, test_mode low."""
    values = {}
    spread(netlist, functions, values, test_mode, 0, gates=0)
    spread(netlist, functions, values, netlist.pin_net(source, "QN"), 0, gates=1)
    return values


def spread(netlist, functions, values, start, value, gates):
    """Carry a value forward through buffers, inverters and at most the given number of gates."""
    values[start] = value
    frontier = [start]
    while frontier:
        net = frontier.pop()
        for name, pin in netlist.loads.get(net, []):
            kind = netlist.base(name)
            if not functions.known(kind) or kind in functions.sequential:
                continue
            if not re.match(r"^(BUF|INV)", kind):
                if gates == 0:
                    continue
                gates -= 1
            inputs = {input_pin: values.get(netlist.pin_net(name, input_pin), X) for input_pin in functions.inputs(kind)}
            for output in functions.outputs(kind):
                value = functions.evaluate(kind, output, inputs)
                net_out = netlist.pin_net(name, output)
                if value != X and net_out not in values:
                    values[net_out] = value
                    frontier.append(net_out)


def evaluate(netlist, functions, net, known, tie, depth):
    if net in known:
        return known[net]
    driver = netlist.drivers.get(net)
    if depth == 0 or driver is None:
        return X
    name, output = driver
    kind = netlist.base(name)
    if kind in functions.sequential or not functions.known(kind):
        return X
    inputs = {}
    for pin in functions.inputs(kind):
        if (name, pin) in tie:
            inputs[pin] = tie[(name, pin)]
        else:
            inputs[pin] = evaluate(netlist, functions, netlist.pin_net(name, pin), known, tie, depth - 1)
    return functions.evaluate(kind, output, inputs)


def cone_pins(netlist, functions, net, depth, stop):
    """Gate inputs of the logic in front of a net, not entering the reset's own nets."""
    driver = netlist.drivers.get(net)
    if depth == 0 or driver is None or net in stop:
        return []
    name = driver[0]
    kind = netlist.base(name)
    if kind in functions.sequential or not functions.known(kind):
        return []
    pins = []
    for pin in functions.inputs(kind):
        pins.append((name, pin))
        pins += cone_pins(netlist, functions, netlist.pin_net(name, pin), depth - 1, stop)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--register", required=True, help="RTL name of the register, e.g. u_ring.lane_clk_en[0]")
    parser.add_argument("--reset-flop", required=True, help="RTL name of the reset synchronizer's last flop")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    functions = Functions(args.platform)
    netlist = Netlist(args.source)
    netlist.connect(functions)

    def flop(register):
        pattern = re.compile(r"^\\" + re.escape(register) + r"(\$_\w+_)?$")
        found = [name for name in netlist.cells if pattern.match(name)]
        if len(found) != 1:
            sys.exit(f"break reset: {len(found)} cells for {register} in {args.source}")
        return found[0]

    register = flop(args.register)
    asserted = tree(netlist, functions, flop(args.reset_flop), "test_mode")
    d_net = netlist.pin_net(register, "D")
    if evaluate(netlist, functions, d_net, asserted, {}, DEPTH) == X:
        sys.exit(f"break reset: the reset does not decide the D input of {register}")

    # every reset input of the D logic is tied to its released value
    tie = {}
    for name, pin in cone_pins(netlist, functions, d_net, DEPTH, asserted):
        net = netlist.pin_net(name, pin)
        if net in asserted:
            tie[(name, pin)] = 1 - asserted[net]
    if not tie:
        sys.exit(f"break reset: no reset input found in the D logic of {register}")
    if evaluate(netlist, functions, d_net, asserted, tie, DEPTH) != X:
        sys.exit(f"break reset: the reset still decides the D input of {register} with its inputs tied")

    # A gate that also drives logic outside the register's D input is
    # copied, and only the copy is tied, so no other register loses its reset.
    text = Path(args.source).read_text()
    cone = {name for name, _ in cone_pins(netlist, functions, d_net, DEPTH, asserted)} | {register}
    declarations = []
    for number, ((name, pin), value) in enumerate(sorted(tie.items())):
        kind = netlist.cells[name][0]
        net = netlist.pin_net(name, pin)
        cell = re.compile(r"^(\s*" + re.escape(kind) + r"\s+" + re.escape(name) + r"\s*\(.*?\);)", re.M | re.S)
        match = cell.search(text)
        pins, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)", f".{pin}(1'b{value})", match.group(1))
        if count != 1:
            sys.exit(f"break reset: pin {pin} of {name} not found once")
        output_pin = sorted(functions.outputs(netlist.base(name)))[0]
        output = netlist.pin_net(name, output_pin)
        loads = [load for load, _ in netlist.loads.get(output, [])]
        if all(load in cone for load in loads):
            text = text[:match.start(1)] + pins + text[match.end(1):]
            print(f"break reset: {pin} of {name} ({kind}) tied to {value}")
            continue
        copy = f"break_reset_{number}"
        copy_net = f"break_reset_{number}_{output_pin}"
        pins = pins.replace(name, copy, 1)
        pins = re.sub(r"\." + output_pin + r"\(\s*" + re.escape(output) + r"\s*\)", f".{output_pin}({copy_net})", pins)
        text = text[:match.end(1)] + "\n" + pins + text[match.end(1):]
        for load in loads:
            if load not in cone:
                continue
            load_kind = netlist.cells[load][0]
            load_cell = re.compile(r"^(\s*" + re.escape(load_kind) + r"\s+" + re.escape(load) + r"\s*\(.*?\);)", re.M | re.S)
            load_match = load_cell.search(text)
            moved = re.sub(r"\((\s*)" + re.escape(output) + r"(\s*)\)", rf"(\g<1>{copy_net}\g<2>)", load_match.group(1))
            text = text[:load_match.start(1)] + moved + text[load_match.end(1):]
        declarations.append(f" wire {copy_net};")
        print(f"break reset: {pin} of a copy of {name} ({kind}) tied to {value}, the copy driving only the D logic")
    if declarations:
        first = text.index("\n wire ")
        text = text[:first + 1] + "\n".join(declarations) + "\n" + text[first + 1:]
    Path(args.target).write_text(text)
    print(f"break reset: the reset no longer reaches {register}")


if __name__ == "__main__":
    main()
