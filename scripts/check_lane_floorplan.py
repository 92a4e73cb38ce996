"""Check the placed lane and the flow's settings against the floorplan and scan targets."""
import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = 0.58
UTILIZATION_SPAN = 0.03
ASPECT = 77.0 / 89.0
ASPECT_SPAN = 0.10
CORNER_KEEPOUT = 2.0
TOP_LAYER = 5
CORE_CHAINS = 48
RING_CHAIN = 48
# eight lane chains and the top's share of about 95 flops stay under 1,000 a top chain
MAX_CHAIN = 112
PASS_THROUGH = {"BUF": ("A", "Y"), "INV": ("A", "Y")}


def read_sizes(platform):
    sizes, classes = {}, {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    if not files:
        sys.exit(f"no cell LEF under {platform}/lef")
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    design["rows"] = [(int(x), int(y), orient, int(count), int(step))
                      for x, y, orient, count, step in
                      re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["pins"][name] = {
            "layers": [layer for layer, *_ in layers],
            "shapes": [tuple(int(value) for value in box) for _, *box in layers],
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "special": "+ SPECIAL" in statement,
        }
    design["nets"] = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    design["special_layers"] = set(re.findall(r"\+ (?:ROUTED|NEW|FIXED|SHIELD) (M\d+|V\d+)",
                                              text[text.find("SPECIALNETS"):]))
    return design


def layer_level(name):
    match = re.match(r"[MV](\d+)$", name)
    return int(match.group(1)) if match else 99


class Report:
    def __init__(self):
        self.faults = []

    def check(self, ok, message):
        print(("ok    " if ok else "FAULT ") + message)
        if not ok:
            self.faults.append(message)


def check_outline(report, floorplan, sizes):
    units = floorplan["units"]
    x0, y0, x1, y1 = floorplan["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    aspect = height / width
    report.check(abs(aspect / ASPECT - 1) <= ASPECT_SPAN,
                 f"outline {width:.2f} x {height:.2f} um, height/width {aspect:.3f} (target {ASPECT:.3f})")
    core = sum(count * step * 270 for _, _, _, count, step in floorplan["rows"]) / units ** 2
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                for c in floorplan["components"].values() if not c["master"].startswith("TAPCELL"))
    utilization = cells / core
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_SPAN,
                 f"utilization after the scan swap {100 * utilization:.1f}% of {core:.0f} um2 "
                 f"(target {100 * UTILIZATION:.0f}%)")


def check_placement(report, design, sizes, classes):
    units = design["units"]
    rows = {y: orient for _, y, orient, _, _ in design["rows"]}
    left = min(x for x, *_ in design["rows"])
    right = max(x + count * step for x, _, _, count, step in design["rows"])
    bottom = min(rows)
    top = max(rows) + 270
    outside, unplaced, flipped, macros = [], [], [], []
    for name, component in design["components"].items():
        master = component["master"]
        if component["x"] is None:
            unplaced.append(name)
            continue
        width, height = (value * units for value in sizes.get(master, (0, 0)))
        if (component["x"] < left or component["y"] < bottom or
                component["x"] + width > right or component["y"] + height > top):
            outside.append(name)
        if classes.get(master) == "BLOCK":
            macros.append(name)
        elif component["y"] in rows:
            row_flipped = rows[component["y"]] in ("FS", "S")
            if (component["orient"] in ("FS", "S")) != row_flipped:
                flipped.append(name)
        else:
            flipped.append(name)
    report.check(not unplaced, f"every cell placed ({len(unplaced)} not)")
    report.check(not outside, f"no cell in the keep-out between core and die ({len(outside)} are)")
    report.check(not flipped, f"every cell on a row in the row's orientation ({len(flipped)} not)")
    report.check(not macros, f"no macro inside the lane ({len(macros)} found)")


def check_pins(report, design):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            ok = pin["layers"] and all(layer == "M5" for layer in pin["layers"])
            if not ok:
                misplaced.append(f"{name} supply on {pin['layers']}")
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        boxes = [(pin["x"] + x0s, pin["y"] + y0s, pin["x"] + x1s, pin["y"] + y1s)
                 for x0s, y0s, x1s, y1s in pin["shapes"]]
        plain = name.replace("\\", "")
        if plain.startswith("ring_in_"):
            edge, layer = any(box[0] == x0 for box in boxes), "M4"
        elif plain.startswith("ring_out_"):
            edge, layer = any(box[2] == x1 for box in boxes), "M4"
        else:
            edge, layer = any(box[1] == y0 for box in boxes), "M5"
        if not edge or pin["layers"] != [layer]:
            misplaced.append(f"{name} at ({pin['x'] / units}, {pin['y'] / units}) on {pin['layers']}")
        corner = min(math.hypot(pin["x"] - cx, pin["y"] - cy)
                     for cx in (x0, x1) for cy in (y0, y1)) / units
        if corner < CORNER_KEEPOUT:
            misplaced.append(f"{name} {corner:.2f} um from a corner")
    for line in misplaced[:10]:
        print("      " + line)
    report.check(not misplaced, "ring_in on the west edge and ring_out on the east edge on M4, "
                 f"every other pin on the bottom edge on M5, supply pins on M5 ({len(misplaced)} not)")


def clock_of(design, pins_of, drivers, flop):
    net = pins_of[flop].get("CLK")
    seen = set()
    while net and net not in seen:
        seen.add(net)
        for component, pin in design["nets"][net]:
            if component == "PIN":
                return pin
        driver = drivers.get(net)
        if not driver:
            return None
        master = design["components"][driver]["master"]
        source = "CLK" if master.startswith("ICG") else "A"
        net = pins_of[driver].get(source)
    return None


def follow(design, loads, pins_of, net, target):
    """Scan inputs and the chain's output reached from a net through buffers and inverters."""
    found, reached, stack, seen = [], False, [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == target:
            reached = True
        for component, pin in loads.get(net, []):
            master = design["components"][component]["master"]
            if master.startswith("SDFH") and pin == "SI":
                found.append(component)
            elif master.split("x")[0] in PASS_THROUGH and pin == "A":
                stack.append(pins_of[component].get("Y"))
    return found, reached


def check_chains(report, design):
    pins_of, drivers, loads = {}, {}, {}
    for net, members in design["nets"].items():
        for component, pin in members:
            if component == "PIN":
                continue
            pins_of.setdefault(component, {})[pin] = net
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = component
            else:
                loads.setdefault(net, []).append((component, pin))
    flops = [name for name, c in design["components"].items() if c["master"].startswith("SDFH")]
    plain = [name for name, c in design["components"].items() if c["master"].startswith("DFF")]
    report.check(not plain, f"every flop is a scan flop ({len(flops)} scan, {len(plain)} plain)")
    port_net = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            if component == "PIN":
                port_net[pin.replace("\\", "")] = net
    on_chain = {}
    faults = []
    for index in range(CORE_CHAINS + 1):
        net = port_net.get(f"scan_in[{index}]")
        target = port_net.get(f"scan_out[{index}]")
        chain = []
        while net is not None and net != target:
            found, reached = follow(design, loads, pins_of, net, target)
            if reached or len(found) != 1:
                net = target if reached and not found else None
                if len(found) > 1:
                    faults.append(f"chain {index} splits into {len(found)} scan inputs")
                break
            component = found[0]
            if component in on_chain:
                faults.append(f"chain {index} meets chain {on_chain[component]} at {component}")
                net = None
                break
            on_chain[component] = index
            chain.append(component)
            net = pins_of[component].get("QN")
        if net != target:
            faults.append(f"chain {index} does not reach scan_out[{index}] ({len(chain)} flops traced)")
            continue
        wanted = "clk_ring" if index == RING_CHAIN else "clk_core"
        clocks = {clock_of(design, pins_of, drivers, flop) for flop in chain}
        if clocks != {wanted}:
            faults.append(f"chain {index} runs on {sorted(map(str, clocks))}, not {wanted}")
        if len(chain) > MAX_CHAIN or not chain:
            faults.append(f"chain {index} holds {len(chain)} flops")
        if chain and re.search(r"(^|\.)stage0(\\?\[|\$|$)", chain[-1]):
            faults.append(f"chain {index} ends on the first synchronizer stage {chain[-1]}")
    lengths = sorted(list(on_chain.values()).count(index) for index in range(CORE_CHAINS))
    # spare flops of the spare plan stay outside every chain, their clock
    # pins tied low (Tusker-PCC specification, Spare cells)
    spares = sorted(flop for flop in flops if flop not in on_chain and re.match(r"^spare_g[0-9]+_", flop))
    for flop in spares:
        print(f"      spare {flop} outside the chains: a spare flop of the spare plan, its clock pin tied low")
    missing = [flop for flop in flops if flop not in on_chain and flop not in spares]
    for fault in faults[:10]:
        print("      " + fault)
    report.check(not faults, f"{CORE_CHAINS} clk_core chains ({lengths[0]} to {lengths[-1]} flops) and one clk_ring "
                 f"chain ({list(on_chain.values()).count(RING_CHAIN)} flops), each on its own clock, "
                 f"none ending on a first synchronizer stage ({len(faults)} faults)")
    report.check(not missing, f"every scan flop on a chain but the {len(spares)} spares ({len(missing)} not)")


def check_layers(report, design, flow):
    settings = " ".join(open(path).read() for path in glob.glob(os.path.join(flow, "*.tcl")))
    ranges = re.findall(r"set_routing_layers.*?-signal (M\d+)-(M\d+)(?:.*?-clock (M\d+)-(M\d+))?", settings)
    tops = [layer_level(layer) for found in ranges for layer in found if layer]
    report.check(bool(ranges) and max(tops) <= TOP_LAYER,
                 f"routing layers in the flow's settings end at M{max(tops) if tops else '?'} (at most M{TOP_LAYER})")
    target = re.findall(r"^set utilization ([0-9.]+)", settings, re.M)
    report.check(target == [str(UTILIZATION)],
                 f"utilization in the flow's settings {target} ({UTILIZATION})")
    grid = re.findall(r"define_pdn_grid.*?-pins (M\d+)", settings)
    report.check(grid == ["M5"], f"supply pins of the grid on {grid} (M5)")
    used = set(layer for pin in design["pins"].values() for layer in pin["layers"]) | design["special_layers"]
    high = sorted(layer for layer in used if layer_level(layer) > TOP_LAYER)
    report.check(not high, f"no pin or supply shape above M{TOP_LAYER} ({high or 'none'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()
    sizes, classes = read_sizes(args.platform)
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan)
    report = Report()
    check_outline(report, floorplan, sizes)
    check_placement(report, design, sizes, classes)
    check_pins(report, design)
    check_chains(report, design)
    check_layers(report, design, args.flow)
    print(f"{len(report.faults)} faults")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
