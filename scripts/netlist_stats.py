"""Cell counts of a flat ASAP7 netlist, held to the SLVT share and to flops with a scan twin."""
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\s", re.M)
MACRO = re.compile(r"^\s*(fakeram_\w+|pcc_lane)\s+\S+\s*\(", re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    path = sys.argv[1]
    text = open(path).read()
    cells = CELL.findall(text)
    macros = collections.Counter(MACRO.findall(text))
    flavours = collections.Counter(FLAVOURS[vt] for _, vt in cells)
    kinds = collections.Counter(name for name, _ in cells)
    total = len(cells)
    flops = sum(count for name, count in kinds.items() if name.startswith(("DFF", "SDF")))
    gates = sum(count for name, count in kinds.items() if name.startswith("ICG"))
    print(f"{path}: {total} cells, {flops} flops, {gates} clock gates")
    print("  " + ", ".join(f"{vt} {flavours[vt]} ({100.0 * flavours[vt] / max(total, 1):.1f}%)"
                           for vt in ("LVT", "RVT", "SLVT")))
    for name, count in sorted(macros.items()):
        print(f"  macro {name}: {count}")
    faults = []
    if flavours["SLVT"] > 0.32 * total:
        faults.append("SLVT cells exceed 32% of the instances")
    if kinds["DFFHQx4"]:
        faults.append(f"{kinds['DFFHQx4']} DFFHQx4 flops have no scan twin")
    for fault in faults:
        print(f"  fault: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
