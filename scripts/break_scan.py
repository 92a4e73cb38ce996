"""Copy a netlist with the scan input of its first scan flop left open."""
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flop = SCAN_FLOP.search(text)
    if not flop:
        sys.exit(f"{source}: no scan flop")
    pins, count = re.subn(r"\.SI\([^)]*\)", ".SI()", flop.group(2))
    if count != 1:
        sys.exit(f"{source}: {flop.group(1)} has no scan input")
    text = text[:flop.start(2)] + pins + text[flop.end(2):]
    open(target, "w").write(text)
    print(f"break scan: scan input of {flop.group(1)} left open")


if __name__ == "__main__":
    main()
