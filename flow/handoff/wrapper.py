#!/usr/bin/env python3
"""Write a chip-level netlist that holds one instance of a hand-off level,
each of its ports joined to a chip port of the same name, so that the
level's Liberty view is timed with its own hand-off constraints."""

import argparse
import re
import sys


def ports_of(netlist, level):
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\b" % re.escape(level), text, re.M)
    if not start:
        sys.exit(f"wrapper: no module {level} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        sys.exit(f"wrapper: module {level} has no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = ports_of(args.netlist, args.level)
    lines = ["module chip (%s);" % ", ".join(name for _, _, name in ports)]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width} {name};".replace("  ;", ";"))
    joins = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.level} u_level ({joins});")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper: {args.level}, {len(ports)} ports")


if __name__ == "__main__":
    main()
