#!/usr/bin/env python3
"""Copy the kit's sequential Liberty files with the clock gates' clock arc unconditional.

The kit's clock gates make their CLK to GCLK arc conditional on
(ENA) + (!ENA * SE). With scan_en held at 1 in the shift mode the timer
takes that condition as true and drops the gate's unconditional arcs, so
the gated clocks come out other than sign-off's, which times the arc
without its condition. The condition is left out of the timing groups
of the delay arcs only; the pulse-width and power groups keep it.
"""

import argparse
import os
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def strip(text):
    lines = []
    depth = 0
    timing_depth = None
    kind = ""
    removed = 0
    for line in text.splitlines(keepends=True):
        if timing_depth is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing_depth = depth
            kind = ""
        match = re.match(r"\s*timing_type : (\w+);", line)
        if timing_depth is not None and match:
            kind = match.group(1)
        if timing_depth is not None and line.strip() == CONDITION and kind != "min_pulse_width":
            removed += 1
            line = line[:len(line) - len(line.lstrip())].rstrip("\n") + "\n"
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        lines.append(line)
    return "".join(lines), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in args.libs:
        with open(path) as source:
            text, removed = strip(source.read())
        if removed == 0:
            sys.exit(f"clock-gate-libs: no conditional clock arc in {path}")
        with open(os.path.join(args.out, os.path.basename(path)), "w") as out:
            out.write(text)
        print(f"clock-gate-libs: {os.path.basename(path)}, {removed} conditions left out")


if __name__ == "__main__":
    main()
