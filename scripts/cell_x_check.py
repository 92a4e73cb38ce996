"""Hold the simulation's cell models to the kit's Liberty functions in three values.

A model output that is known where some completion of its unknown inputs
gives the other value is optimistic and fails the check. One that is
unknown where every completion agrees is only counted.
"""
import argparse
import itertools
import json
import re
import sys
from pathlib import Path

from gate_netlist import Functions, X

MODEL = re.compile(r"^module\s+((\w+)_ASAP7_75t_\w+)\s*\(", re.M)
NO_FUNCTION = {"FILLER", "FILLERxp5", "TAPCELL", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"}
CLOCK_SEQUENCES = ["01", "0x1", "0x0", "0x", "1x1", "1x0", "10"]


def literal(value):
    return {0: "1'b0", 1: "1'b1", X: "1'bx"}[value]


def ternary(index, count):
    values = []
    for _ in range(count):
        values.append((0, 1, X)[index % 3])
        index //= 3
    return values


def completions(values):
    unknown = [key for key, value in values.items() if value == X]
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        known = dict(values)
        known.update(zip(unknown, choice))
        yield known


def merge(results):
    results = set(results)
    return results.pop() if len(results) == 1 else X


# sequential references, from the cells' ff and statetable groups
def scan_flop(functions, base, prior, inputs, clock):
    """QN after the clock sequence, from a prior QN, with D, SE and SI held."""
    results = []
    for known in completions({"prior": prior, **inputs, **{f"c{i}": level for i, level in enumerate(clock)}}):
        state = known["prior"]
        levels = [known[f"c{i}"] for i in range(len(clock))]
        for before, after in zip(levels, levels[1:]):
            if before == 0 and after == 1:
                state = functions.evaluate_state(base, known)
        results.append(state)
    return merge(results)


def reset_flop(functions, base, prior, inputs, clock):
    """QN of the set-reset flop: SETN low gives QN 0 (the clear of IQN), RESETN low QN 1."""
    results = []
    for known in completions({"prior": prior, **inputs, **{f"c{i}": level for i, level in enumerate(clock)}}):
        state = known["prior"]
        levels = [known[f"c{i}"] for i in range(len(clock))]
        for before, after in zip(levels, levels[1:]):
            if before == 0 and after == 1:
                state = 1 - known["D"]
        if known["SETN"] == 0:
            state = 0
        elif known["RESETN"] == 0:
            state = 1
        results.append(state)
    return merge(results)


def clock_gate(prior, steps):
    """GCLK after each step of (CLK, ENA, SE), the latch transparent while CLK is low."""
    outputs = []
    for count in range(1, len(steps) + 1):
        values = {"prior": prior}
        for index, (clk, ena, se) in enumerate(steps[:count]):
            values.update({f"clk{index}": clk, f"ena{index}": ena, f"se{index}": se})
        results = []
        for known in completions(values):
            latch = known["prior"]
            for index in range(count):
                if known[f"clk{index}"] == 0:
                    latch = known[f"ena{index}"] | known[f"se{index}"]
            results.append(known[f"clk{count - 1}"] & latch)
        outputs.append(merge(results))
    return outputs


def generate(args):
    functions = Functions(args.platform)
    text = Path(args.models).read_text()
    body = []
    expected = {}
    declarations = []
    modules = MODEL.findall(text)
    if not modules:
        sys.exit(f"cell check: no cell model in {args.models}")
    for module, base in modules:
        if base in NO_FUNCTION:
            continue
        if not functions.known(base):
            sys.exit(f"cell check: no Liberty cell for {module}")
        inputs = functions.inputs(base)
        outputs = sorted(functions.outputs(base))
        tag = module.lower()
        for pin in inputs:
            declarations.append(f"    logic {tag}_{pin};")
        for pin in outputs:
            declarations.append(f"    wire {tag}_{pin};")
        connections = ", ".join(f".{pin}({tag}_{pin})" for pin in inputs + outputs)
        declarations.append(f"    {module} u_{tag} ({connections});")
        shown = "{" + ", ".join(f"{tag}_{pin}" for pin in outputs) + "}"

        def step(assignments, label, values):
            for pin, value in assignments.items():
                body.append(f"        {tag}_{pin} = {literal(value)};")
            body.append("        #1;")
            body.append(f"        $display(\"cell {module} {label} %b\", {shown});")
            expected[f"{module} {label}"] = values

        if base.startswith("SDFH"):
            for prior, vector, clock in itertools.product((0, 1, X), itertools.product((0, 1, X), repeat=3),
                                                          CLOCK_SEQUENCES):
                inputs_now = dict(zip(("D", "SE", "SI"), vector))
                label = f"prior {prior} {''.join(map(str, vector))} clock {clock}"
                # the prior state is loaded through D, then the inputs are set at the first clock level
                body.append(f"        {tag}_CLK = 1'b0; {tag}_SE = 1'b0; {tag}_D = {literal(1 - prior if prior != X else X)};")
                body.append(f"        #1 {tag}_CLK = 1'b1; #1;")
                body.append(f"        {tag}_CLK = {literal(int(clock[0]))}; #1;")
                for pin, value in inputs_now.items():
                    body.append(f"        {tag}_{pin} = {literal(value)};")
                body.append("        #1;")
                for level in clock[1:]:
                    body.append(f"        {tag}_CLK = {literal(X if level == 'x' else int(level))}; #1;")
                body.append(f"        $display(\"cell {module} {label} %b\", {shown});")
                levels = [X if level == "x" else int(level) for level in clock]
                expected[f"{module} {label}"] = [scan_flop(functions, base, prior, inputs_now, levels)]
        elif base.startswith("DFFHQN"):
            for prior, data, clock in itertools.product((0, 1, X), (0, 1, X), CLOCK_SEQUENCES):
                inputs_now = {"D": data}
                label = f"prior {prior} {data} clock {clock}"
                body.append(f"        {tag}_CLK = 1'b0; {tag}_D = {literal(1 - prior if prior != X else X)};")
                body.append(f"        #1 {tag}_CLK = 1'b1; #1;")
                body.append(f"        {tag}_CLK = {literal(int(clock[0]))}; #1;")
                body.append(f"        {tag}_D = {literal(data)};")
                body.append("        #1;")
                for level in clock[1:]:
                    body.append(f"        {tag}_CLK = {literal(X if level == 'x' else int(level))}; #1;")
                body.append(f"        $display(\"cell {module} {label} %b\", {shown});")
                levels = [X if level == "x" else int(level) for level in clock]
                expected[f"{module} {label}"] = [scan_flop(functions, base, prior, inputs_now, levels)]
        elif base.startswith("DFFASRHQN"):
            for prior, vector, clock in itertools.product((0, 1, X), itertools.product((0, 1, X), repeat=3),
                                                          ["00", "01", "0x"]):
                inputs_now = dict(zip(("D", "RESETN", "SETN"), vector))
                label = f"prior {prior} {''.join(map(str, vector))} clock {clock}"
                body.append(f"        {tag}_RESETN = 1'b1; {tag}_SETN = 1'b1; {tag}_CLK = 1'b0;")
                body.append(f"        {tag}_D = {literal(1 - prior if prior != X else X)};")
                body.append(f"        #1 {tag}_CLK = 1'b1; #1 {tag}_CLK = 1'b0; #1;")
                for pin, value in inputs_now.items():
                    body.append(f"        {tag}_{pin} = {literal(value)};")
                body.append("        #1;")
                for level in clock[1:]:
                    body.append(f"        {tag}_CLK = {literal(X if level == 'x' else int(level))}; #1;")
                body.append(f"        $display(\"cell {module} {label} %b\", {shown});")
                levels = [X if level == "x" else int(level) for level in clock]
                expected[f"{module} {label}"] = [reset_flop(functions, base, prior, inputs_now, levels)]
        elif base.startswith("ICG"):
            for prior, vector in itertools.product((0, 1, X), itertools.product((0, 1, X), repeat=2)):
                ena, se = vector
                label = f"prior {prior} {''.join(map(str, vector))}"
                steps = [(1, ena, se), (0, ena, se), (1, ena, se), (X, ena, se), (0, ena, se), (X, ena, se)]
                body.append(f"        {tag}_CLK = 1'b0; {tag}_SE = 1'b0; {tag}_ENA = {literal(prior)}; #1;")
                shown_steps = []
                for index, (clk, _, _) in enumerate(steps):
                    # the clock moves first, so the latch never sees its enable change on the same edge
                    body.append(f"        {tag}_CLK = {literal(clk)}; #1 {tag}_ENA = {literal(ena)}; "
                                f"{tag}_SE = {literal(se)}; #1;")
                    body.append(f"        step_{tag}[{index}] = {tag}_GCLK;")
                    shown_steps.append(f"step_{tag}[{index}]")
                if f"    logic [5:0] step_{tag};" not in declarations:
                    declarations.append(f"    logic [5:0] step_{tag};")
                body.append(f"        $display(\"cell {module} {label} %b\", {{{', '.join(shown_steps)}}});")
                expected[f"{module} {label}"] = clock_gate(prior, steps)
        elif base in functions.sequential:
            sys.exit(f"cell check: no sequential reference for {module}")
        else:
            for index in range(3 ** len(inputs)):
                values = dict(zip(inputs, ternary(index, len(inputs))))
                label = "".join(str(values[pin]) for pin in inputs) or "none"
                step(values, label, [functions.evaluate(base, pin, values) for pin in outputs])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["`timescale 1ns/1ps", "", "module cell_x_tb;", ""] + declarations + ["", "    initial begin"]
    lines += body + ["        $display(\"cell check done\");", "        $finish;", "    end", "", "endmodule", ""]
    (out / "cell_x_tb.sv").write_text("\n".join(lines))
    (out / "expected.json").write_text(json.dumps(expected))
    print(f"cell check: {len(expected)} vectors on {len(modules)} models")


def compare(args):
    expected = json.loads((Path(args.out) / "expected.json").read_text())
    seen = {}
    done = False
    for line in Path(args.log).read_text().splitlines():
        if line == "cell check done":
            done = True
            continue
        if not line.startswith("cell "):
            continue
        match = re.match(r"^cell (\S+ .*) ([01xz]+)$", line)
        if not match:
            sys.exit(f"cell check: unread line: {line}")
        seen[match.group(1)] = match.group(2)
    if not done:
        sys.exit(f"cell check: FAIL, the simulation in {args.log} did not finish")
    missing = sorted(set(expected) - set(seen))
    if missing:
        sys.exit(f"cell check: FAIL, {len(missing)} vectors without output, first {missing[0]}")

    optimistic = []
    pessimistic = 0
    wrong = []
    for key, values in expected.items():
        got = seen[key]
        for want, bit in zip(values, got):
            want = str(want)
            if bit == "z":
                wrong.append((key, want, got))
            elif want == X and bit != "x":
                optimistic.append((key, want, got))
            elif want != X and bit == "x":
                pessimistic += 1
            elif want != X and bit != want:
                wrong.append((key, want, got))
    cells = {key.split()[0] for key in expected}
    pessimistic_cells = sorted({key.split()[0].split("_ASAP7")[0] for key, values in expected.items()
                                for want, bit in zip(values, seen[key]) if str(want) != X and bit == "x"})
    print(f"cell check: {len(expected)} vectors on {len(cells)} models, {len(optimistic)} optimistic, "
          f"{len(wrong)} wrong, {pessimistic} pessimistic outputs")
    if pessimistic_cells:
        print(f"cell check: pessimistic in {', '.join(pessimistic_cells)}")
    for key, want, got in (optimistic + wrong)[:20]:
        print(f"FAULT {key}: model {got}, Liberty {want}")
    if optimistic or wrong:
        print("CELL CHECK FAIL")
        sys.exit(1)
    print("CELL CHECK PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "compare"])
    parser.add_argument("--models", help="cell models written by cell_models.py")
    parser.add_argument("--platform")
    parser.add_argument("--out", required=True, help="folder of the bench and its expected values")
    parser.add_argument("--log", help="the simulation's log, to compare")
    args = parser.parse_args()
    if args.action == "generate":
        generate(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
