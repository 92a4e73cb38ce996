#!/usr/bin/env python3
"""Two-state Verilog models of the standard cells that the given netlists use, from their Liberty functions.

The models hold the logic function alone, without timing, unknowns or the
kit's timing-check gates, which made a lane's netlist simulate seven times
faster than with the kit's models. Fillers and taps get empty modules.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

LIBRARIES = ["SEQ_{vt}_TT_nldm_220123.lib", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
             "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "AO_{vt}_TT_nldm_211120.lib.gz",
             "OA_{vt}_TT_nldm_211120.lib.gz"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
USE = re.compile(r"^\s*((\w+)_ASAP7_75t_(R|L|SL))\s+(\S+)\s*\((.*?)\);", re.M | re.S)
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^&|()'])")


def fail(message):
    sys.exit(f"cell functions: {message}")


def sections(text, header):
    """Yields (name, text) from each header to the next one of the same kind."""
    found = list(re.finditer(header, text))
    for index, match in enumerate(found):
        yield match.group(1).strip().strip('"'), text[match.end():found[index + 1].start() if index + 1 < len(found)
                                                     else len(text)]


def attribute(text, name):
    """The first simple attribute of that name in the text."""
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;]+);", text)
    return match.group(1).strip().strip('"') if match else None


def expression(function, cell):
    """Liberty boolean function to a Verilog expression."""
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{cell}: unparsed function {function}")
        tokens.append(match.group(1))
        position = match.end()
    out = []
    previous = None
    for token in tokens:
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]|\)", previous or "") is not None
        if (re.fullmatch(r"[A-Za-z_]\w*|[01]", token) or token in "(!") and operand:
            out.append("&")
        if token in "*&":
            out.append("&")
        elif token in "+|":
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token == "'":
            out[-1] = f"~{out[-1]}"
        elif token in "01":
            out.append(f"1'b{token}")
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def edge(function, cell):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", function)
    if not match:
        fail(f"{cell}: asynchronous control {function} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), \
        ("!" if match.group(1) else "") + match.group(2)


def model(name, body):
    pins = {}
    for pin, pin_body in sections(body, r"\bpin\s*\(([^)]*)\)\s*\{"):
        pin_body = re.split(r"\b(?:ff|latch|statetable)\s*\(", pin_body)[0]
        pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"    input {pin};" for pin in inputs]
    lines += [f"    output {pin};" for pin in outputs]

    state = [(match.group(1), match.group(2), body[match.end():body.index("}", match.end())])
             for match in re.finditer(r"\b(ff|latch|statetable)\s*\(([^)]*)\)\s*\{", body)]
    gating = attribute(body.split("pin", 1)[0], "clock_gating_integrated_cell")
    if gating:
        # the enable latch is open while the clock is low
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            fail(f"{name}: clock gate of kind {gating} with pins {inputs} {outputs}")
        lines += ["    reg IQ;", "    always @(CLK or ENA or SE)", "        if (!CLK)", "            IQ <= ENA | SE;",
                  "    assign GCLK = CLK & IQ;"]
    elif state:
        if len(state) != 1 or state[0][0] != "ff":
            fail(f"{name}: state other than one flip-flop")
        _, variables, inner = state[0]
        variable, complement = [word.strip() for word in variables.split(",")]
        clock = attribute(inner, "clocked_on")
        following = attribute(inner, "next_state")
        clear = attribute(inner, "clear")
        preset = attribute(inner, "preset")
        if not clock or not following:
            fail(f"{name}: flip-flop without clocked_on or next_state")
        sensitivity = [edge(clock, name)[0]]
        lines.append(f"    reg {variable};")
        branches = []
        if clear and preset:
            both = attribute(inner, "clear_preset_var1")
            if both not in ("L", "H"):
                fail(f"{name}: clear and preset together give {both}")
            clear_edge, clear_level = edge(clear, name)
            preset_edge, preset_level = edge(preset, name)
            sensitivity += [clear_edge, preset_edge]
            branches.append(f"if ({clear_level} && {preset_level}) {variable} <= 1'b{0 if both == 'L' else 1};")
        if clear:
            clear_edge, clear_level = edge(clear, name)
            if clear_edge not in sensitivity:
                sensitivity.append(clear_edge)
            branches.append(f"if ({clear_level}) {variable} <= 1'b0;")
        if preset:
            preset_edge, preset_level = edge(preset, name)
            if preset_edge not in sensitivity:
                sensitivity.append(preset_edge)
            branches.append(f"if ({preset_level}) {variable} <= 1'b1;")
        branches.append(f"{variable} <= {expression(following, name)};")
        lines.append(f"    always @({' or '.join(sensitivity)})")
        lines.append("        " + "\n        else ".join(branches))
        lines.append(f"    wire {complement} = ~{variable};")
        for pin in outputs:
            function = pins[pin][1]
            if not function:
                fail(f"{name}: output {pin} without a function")
            lines.append(f"    assign {pin} = {expression(function, name)};")
    else:
        for pin in outputs:
            function = pins[pin][1]
            if function is None and name.startswith(("TIEHI", "TIELO")):
                function = "1" if name.startswith("TIEHI") else "0"
            if function is None:
                fail(f"{name}: output {pin} without a function")
            lines.append(f"    assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # cells in use, and whether each instance has pins
    used = {}
    for path in args.netlists:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for cell, _, _, _, connections in USE.findall(text):
            used[cell] = used.get(cell, False) or bool(connections.strip())
    if not used:
        fail("no standard cells in " + ", ".join(args.netlists))

    # Liberty views of the threshold voltages in use
    cells = {}
    for vt in sorted({re.search(r"_75t_(\w+)$", cell).group(1) for cell in used}):
        for pattern in LIBRARIES:
            path = Path(args.platform) / "lib" / "NLDM" / ("asap7sc7p5t_" + pattern.format(vt=THRESHOLDS[vt]))
            try:
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rt") as handle:
                    text = handle.read()
            except OSError as error:
                fail(f"cannot read {path}: {error.strerror}")
            for name, body in sections(text, r"\bcell\s*\(([^)]*)\)\s*\{"):
                if name in used:
                    cells[name] = body

    lines = [f"// generated by scripts/cell_functions.py from {', '.join(args.netlists)}", "`timescale 1ns/1ps", ""]
    for cell in sorted(used):
        if cell in cells:
            lines.append(model(cell, cells[cell]))
        elif not used[cell]:
            lines.append(f"module {cell};\nendmodule")
        else:
            fail(f"no Liberty view of {cell}, which has pins")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print(f"cell functions: {len(used)} cells, {len(cells)} from Liberty, from {len(args.netlists)} netlists")


if __name__ == "__main__":
    main()
