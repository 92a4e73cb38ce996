"""Follow every scan chain of a netlist from its scan input to its scan output.

A chain passes through buffers and inverters between its flops, and at the
top through the lanes, whose own chains come from the lane's netlist.
"""
import argparse
import re
import sys
from pathlib import Path

from gate_netlist import Functions, Netlist, nets_of

FLOP = re.compile(r"^SDFH")
# spare flops of the spare plan stay outside every chain, their clock pins
# tied low (Tusker-PCC specification, Spare cells)
SPARE = re.compile(r"^spare_g[0-9]+_")
BUFFER = re.compile(r"^(BUF|HB)")
# repair may take a clock inverter for a data inverter
INVERTER = re.compile(r"^(INV|CKINV)")
LANE = "pcc_lane"


class Tracer:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.loads = {}
        self.lane_outputs = {}
        for name, (kind, pins) in netlist.cells.items():
            if kind == LANE:
                for bit, net in enumerate(reversed(nets_of(pins.get("scan_in", "")))):
                    self.loads.setdefault(net, []).append((name, f"scan_in[{bit}]"))
                self.lane_outputs[name] = list(reversed(nets_of(pins.get("scan_out", ""))))
                continue
            base = netlist.base(name)
            if FLOP.match(base):
                self.loads.setdefault(netlist.pin_net(name, "SI"), []).append((name, "SI"))
            elif BUFFER.match(base) or INVERTER.match(base):
                self.loads.setdefault(netlist.pin_net(name, "A"), []).append((name, "A"))
        self.chained = set()
        self.ports = {}
        for port, net in netlist.assigns.items():
            self.ports[net] = port

    def output_net(self, name, pin):
        if pin == "A":
            return self.netlist.pin_net(name, "Y")
        return self.netlist.pin_net(name, "QN")

    def successor(self, net, index):
        """The next chain element from a net, with the inverters passed on the way."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if current == f"scan_out[{index}]" or self.ports.get(current) == f"scan_out[{index}]":
                found.append(("port", None, inversions))
            for name, pin in self.loads.get(current, []):
                if pin == "A":
                    base = self.netlist.base(name)
                    frontier.append((self.output_net(name, pin), inversions + (1 if INVERTER.match(base) else 0)))
                elif pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == f"scan_in[{index}]":
                    found.append(("lane", name, inversions))
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            sys.exit(f"scan trace: chain {index} in {self.netlist.path} reaches {where} from net {net}")
        return found[0]

    def chain(self, index):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        last = "-"
        lanes = []
        while True:
            kind, name, passed = self.successor(net, index)
            inversions += passed
            if kind == "port":
                return length, inversions % 2 == 1, last, lanes
            if kind == "lane":
                lanes.append(name)
                net = self.lane_outputs[name][index]
                continue
            if SPARE.match(name):
                sys.exit(f"scan trace: chain {index} in {self.netlist.path} passes the spare flop {name}")
            self.chained.add(name)
            length += 1
            inversions += 1
            last = name
            if length > 100000:
                sys.exit(f"scan trace: chain {index} in {self.netlist.path} does not end")
            net = self.output_net(name, "SI")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    functions = Functions(args.platform)
    netlist = Netlist(args.netlist)
    tracer = Tracer(netlist, functions)
    flops = [name for name in netlist.cells if netlist.cells[name][0] != LANE
             and functions.known(netlist.base(name)) and FLOP.match(netlist.base(name))]
    chained = 0
    for index in range(args.chains):
        length, inverted, last, lanes = tracer.chain(index)
        chained += length
        through = f" lanes {' '.join(lanes)}" if lanes else ""
        print(f"chain {index} {length} {'inverted' if inverted else 'true'} {last}{through}")
    spares = sorted(name for name in flops if SPARE.match(name) and name not in tracer.chained)
    for name in spares:
        print(f"spare {name} outside the chains: a spare flop of the spare plan, its clock pin tied low")
    print(f"scan flops {len(flops)}, chained {chained}, spare {len(spares)}")


if __name__ == "__main__":
    main()
