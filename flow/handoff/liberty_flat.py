#!/usr/bin/env python3
"""Compare a few arcs of the top's Liberty view with flat timing of the routed top."""

import argparse
import bisect
import re
import sys

VARIABLES = {
    "related_pin_transition": "clock",
    "constrained_pin_transition": "data",
    "input_net_transition": "clock",
    "total_output_net_capacitance": "load",
}


def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', "", text).split(",") if value]


def read_liberty(path):
    """Templates and, for each pin, its timing groups with their tables."""
    with open(path) as source:
        text = source.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indices = {int(number): numbers(values) for number, values in re.findall(r'index_(\d)\(("[^)]*")\)', body)}
        templates[match.group(1)] = [(name, indices[int(number)]) for number, name in sorted(variables)]
    pins = {}
    capacitances = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            opening, closing = text.find("{", position), text.find("}", position)
            if opening != -1 and opening < closing:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, closing + 1
        body = text[match.end():position]
        own = re.search(r"^\s*capacitance : ([-\d.]+);", body.split("timing()")[0], re.M)
        capacitances[match.group(1)] = float(own.group(1)) if own else 0.0
        arcs = []
        for timing in re.split(r"timing\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            tables = {}
            for name, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^)]*)\)", timing):
                tables[name] = (template, numbers(values))
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else "", tables))
        pins[match.group(1)] = arcs
    return templates, pins, capacitances


def read_derates(path):
    """The SDC's cell delay derates that hold for every cell, early and late."""
    derates = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["set_timing_derate"] and "-cell_delay" in words and len(words) == 4:
                side = "early" if "-early" in words else "late"
                derates[side] = float(next(word for word in words[1:] if not word.startswith("-")))
    if set(derates) != {"early", "late"}:
        sys.exit(f"liberty-flat: no early and late cell delay derates in {path}")
    return derates


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(templates, table, point):
    template, values = table
    if template == "scalar":
        return values[0]
    axes = templates[template]
    if len(axes) == 1:
        low, high, part = interpolate(axes[0][1], point[VARIABLES[axes[0][0]]])
        return values[low] + part * (values[high] - values[low])
    (first, first_axis), (second, second_axis) = axes
    row_low, row_high, row_part = interpolate(first_axis, point[VARIABLES[first]])
    column_low, column_high, column_part = interpolate(second_axis, point[VARIABLES[second]])
    width = len(second_axis)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_part * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_part * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_part * (high - low)


def arcs(pins, pin, clock, kind):
    found = [tables for related, timing_type, tables in pins.get(pin, []) if related == clock and timing_type == kind]
    if not found:
        sys.exit(f"liberty-flat: no {kind} arc of {pin} to {clock}")
    return found


def arc(pins, pin, clock, kind):
    return arcs(pins, pin, clock, kind)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="figures of liberty_flat.tcl")
    parser.add_argument("--sdc", required=True, help="constraints whose derates the level above applies")
    parser.add_argument("--name", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference that passes, ps")
    args = parser.parse_args()
    templates, pins, capacitances = read_liberty(args.liberty)
    derates = read_derates(args.sdc)

    rows = []
    with open(args.flat) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("setup", "hold"):
                kind, port, clock, edge = words[:4]
                data_slew, clock_slew, flat = map(float, words[4:])
                tables = arc(pins, port, clock, f"{kind}_rising")
                point = {"data": data_slew, "clock": clock_slew}
                view = lookup(templates, tables[f"{edge}_constraint"], point)
                rows.append((f"{kind} {port} {edge}", clock, view, flat))
            elif words[0] == "output":
                # A timer reads the earliest and the latest of the model's
                # clock-to-output arcs, at the pin's own capacitance plus the
                # load, and derates them as cell delays. The model's checks
                # already hold the derates.
                _, port, clock, edge = words[:4]
                clock_slew, load, flat_max, flat_min = map(float, words[4:])
                point = {"clock": clock_slew, "load": load + capacitances[port]}
                views = [lookup(templates, tables[f"cell_{edge}"], point)
                         for tables in arcs(pins, port, clock, "rising_edge")]
                rows.append((f"clock to {port} {edge}, late", clock, max(views) * derates["late"], flat_max))
                rows.append((f"clock to {port} {edge}, early", clock, min(views) * derates["early"], flat_min))
            elif words[0] == "insertion":
                _, group, count, clock_slew, early, late = words
                point = {"clock": float(clock_slew)}
                for side, derate, flat in (("min", derates["early"], float(early)), ("max", derates["late"], float(late))):
                    tables = arc(pins, "clk_core", "", f"{side}_clock_tree_path")
                    view = lookup(templates, tables["cell_rise"], point) * derate
                    rows.append((f"clk_core {side} insertion, {group} ({count} sinks)", "clk_core", view, flat))
            else:
                sys.exit(f"liberty-flat: cannot read '{line.strip()}'")
    if not rows:
        sys.exit("liberty-flat: no figures")
    for figure, clock, view, flat in rows:
        print(f"liberty-flat {args.name}: {figure} ({clock}) Liberty {view:.1f} ps, flat {flat:.1f} ps, "
              f"difference {view - flat:+.1f} ps")
    figure, clock, view, flat = max(rows, key=lambda row: abs(row[2] - row[3]))
    verdict = "PASS" if abs(view - flat) <= args.limit else "FAIL"
    print(f"liberty-flat {args.name}: {verdict} {len(rows)} figures, worst {view - flat:+.1f} ps at {figure}, "
          f"limit {args.limit:.1f} ps")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
