"""Copy a netlist with its first chained scan flop broken out of its chain.

By default the flop's scan input is left open. With --bypass the flop's
scan input and output are both left open and a buffer joins their nets, so
the chain is one flop shorter and still intact.
"""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
# spare flops of the spare plan are on no chain
SPARE = re.compile(r"^spare_g[0-9]+_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bypass", action="store_true")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    flop = next((match for match in SCAN_FLOP.finditer(text) if not SPARE.match(match.group(1))), None)
    if not flop:
        sys.exit(f"{args.source}: no scan flop")
    if not args.bypass:
        pins, count = re.subn(r"\.SI\([^)]*\)", ".SI()", flop.group(2))
        if count != 1:
            sys.exit(f"{args.source}: {flop.group(1)} has no scan input")
        text = text[:flop.start(2)] + pins + text[flop.end(2):]
        open(args.target, "w").write(text)
        print(f"break scan: scan input of {flop.group(1)} left open")
        return

    scan_input = re.search(r"\.SI\(\s*([^()]*?)\s*\)", flop.group(2))
    output = re.search(r"\.QN\(\s*([^()]*?)\s*\)", flop.group(2))
    if not scan_input or not output or not scan_input.group(1) or not output.group(1):
        sys.exit(f"{args.source}: {flop.group(1)} lacks a connected SI or QN")
    pins = re.sub(r"\.QN\([^)]*\)", ".QN()", flop.group(2))
    pins = re.sub(r"\.SI\([^)]*\)", ".SI()", pins)
    text = text[:flop.start(2)] + pins + text[flop.end(2):]
    bypass = f" BUFx2_ASAP7_75t_R break_scan_bypass (.A({scan_input.group(1)} ),\n    .Y({output.group(1)} ));\n"
    end = text.rindex("endmodule")
    open(args.target, "w").write(text[:end] + bypass + text[end:])
    print(f"break scan: {flop.group(1)} taken out of its chain and bypassed")


if __name__ == "__main__":
    main()
