"""Write the history SRAM's abstract with room for the router at its pin edge."""

import argparse
import pathlib
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, type=pathlib.Path, help="the kit's abstract")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--clearance", default=0.120, type=float, help="um from the pin edge")
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()
    out = []
    section = None
    pin_use = None
    layer = None
    moved = {"supply": 0, "obstruction": 0}
    signal_edges = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section, pin_use, layer = "pin", None, None
        elif words[:1] == ["OBS"]:
            section, layer = "obs", None
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif words[:1] == ["USE"] and section == "pin":
            pin_use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]

        # The kit's M4 obstruction covers the pins' edge, and its supply pins
        # start 24 nm behind the signal pins, where a via's M4 cover needs
        # 72 nm to wide metal; both move back to the clearance.
        match = RECT.match(line)
        if match and layer == args.layer:
            x0 = float(match.group(2))
            supply = section == "pin" and pin_use in ("POWER", "GROUND")
            if section == "pin" and not supply:
                signal_edges.add(x0)
            elif (supply or section == "obs") and x0 < args.clearance:
                line = f"{match.group(1)}{args.clearance:.3f}{match.group(3)}{match.group(4)}{match.group(5)}"
                moved["supply" if supply else "obstruction"] += 1
        out.append(line)

    if signal_edges != {0.0}:
        print(f"sram_abstract: signal pins start at x = {sorted(signal_edges)}, not on the edge at 0",
              file=sys.stderr)
        return 1
    if moved["supply"] == 0 or moved["obstruction"] == 0:
        print(f"sram_abstract: nothing moved on {args.layer} ({moved})", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out) + "\n")
    print(f"wrote {args.out}: {moved['supply']} supply shapes and {moved['obstruction']} "
          f"obstruction on {args.layer} start {args.clearance:.3f} um from the pin edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
