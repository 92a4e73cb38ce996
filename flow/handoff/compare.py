#!/usr/bin/env python3
"""Compare the port slacks of the hand-off views with sign-off's."""

import argparse
import os
import sys

LIMIT_PS = 1.0


def signoff_slacks(path):
    """Worst slack of each endpoint in sign-off's facts, and whether a port starts or ends its path."""
    slacks = {}
    ended = False
    with open(path) as source:
        for line in source:
            words = line.rstrip("\n").split("\t")
            if words[0] == "end":
                ended = True
            if words[0] != "slack":
                continue
            if len(words) != 7:
                sys.exit(f"cannot read '{line.strip()}' in {path}")
            _, side, _, at_port, slack, end, start = words
            key = (side, end)
            port = at_port == "1" or "/" not in start
            slack_ps = float(slack) * 1000.0
            if key not in slacks or slack_ps < slacks[key][0]:
                slacks[key] = (slack_ps, port, start)
    if not ended:
        sys.exit(f"{path} is cut short")
    return slacks


def handoff_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 5 or words[0] != "slack":
                sys.exit(f"cannot read '{line.strip()}' in {path}")
            key = (words[1], words[2])
            slack_ps = float(words[4]) * 1000.0
            if key not in slacks or slack_ps < slacks[key][0]:
                slacks[key] = (slack_ps, words[3])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("--handoff", required=True, help="slacks.tcl's output")
    args = parser.parse_args()
    label = f"handoff-check {args.name}"
    for path in (args.signoff, args.handoff):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"{label}: FAIL {path} is missing or empty")
            return 1

    signoff = signoff_slacks(args.signoff)
    handoff = handoff_slacks(args.handoff)
    # the ends whose worst path in sign-off starts or ends at a port
    keys = sorted(key for key, value in signoff.items() if value[1])
    missing = sorted(key for key in handoff if key not in signoff)
    failed = 0
    worst = {"max": (0.0, None), "min": (0.0, None)}
    for key in keys:
        if key not in handoff:
            print(f"{label}: {key[0]} {key[1]} has no port path in the hand-off views")
            failed += 1
            continue
        difference = handoff[key][0] - signoff[key][0]
        if abs(difference) > abs(worst[key[0]][0]) or worst[key[0]][1] is None:
            worst[key[0]] = (difference, key[1])
        if abs(difference) > LIMIT_PS:
            failed += 1
            if failed <= 20:
                print(f"{label}: {key[0]} {key[1]} sign-off {signoff[key][0]:+.3f} ps, "
                      f"hand-off {handoff[key][0]:+.3f} ps")
    for key in missing:
        print(f"{label}: {key[0]} {key[1]} is not in sign-off's endpoints")
        failed += 1
    for side, check in (("max", "setup"), ("min", "hold")):
        count = sum(1 for key in keys if key[0] == side)
        if count == 0:
            print(f"{label}: {check} no port path")
            failed += 1
            continue
        difference, end = worst[side]
        print(f"{label}: {check} {count} port ends, worst difference {difference:+.3f} ps at {end}")
    verdict = "FAIL" if failed else "PASS"
    print(f"{label}: {verdict} {failed} ends over {LIMIT_PS:.0f} ps or unmatched, of {len(keys)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
