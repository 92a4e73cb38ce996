"""Hold the chain lengths of a scan shift run to the stitching's own record, chain by chain.

The lane's record is its placed netlist, written right after the stitching,
traced chain by chain; its totals must match the placement log. The top's
stitching writes each of its own segments to scan_chains.txt, and a chain
through the lanes adds the lane's recorded chain of the same index eight
times, after the top's segment. The routed netlist, traced the same way,
must hold the record too.
"""
import argparse
import re
import sys
from pathlib import Path

LANES = 8
CORE_CHAINS = 48
RING_CHAIN = 48
RING_ORDER = ["u_lane_0", "u_lane_1", "u_lane_2", "u_lane_3", "u_lane_7", "u_lane_6", "u_lane_5", "u_lane_4"]
CHAIN = re.compile(r"^chain (\d+) (\w+) (?:length (\d+) (inverted|true), (\d+) bits intact"
                   r"(?:, through lanes at((?: \d+| -1)+))?(.*)|broken: .*)$")
TRACE = re.compile(r"^chain (\d+) (\d+) (inverted|true) (\S+)((?: u_lane_\d)*)$")
LANE_STITCH = re.compile(r"^scan stitch: (\d+) clk_core flops in 48 chains, (\d+) clk_ring flops in one$", re.M)


def measured(path, count, routes=None):
    lengths = {}
    polarity = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN.match(line)
        if match:
            index = int(match.group(1))
            if index in lengths:
                sys.exit(f"scan record: chain {index} reported twice in {path}")
            lengths[index] = int(match.group(3)) if match.group(3) else None
            polarity[index] = match.group(4)
            if routes is not None and match.group(6):
                routes[index] = [int(delay) for delay in match.group(6).split()]
        elif line.startswith("chain "):
            sys.exit(f"scan record: unread line in {path}: {line}")
    if sorted(lengths) != list(range(count)):
        sys.exit(f"scan record: {path} reports chains {sorted(lengths)}, not 0 to {count - 1}")
    return lengths, polarity


def traced(path, count):
    """Length, polarity and lanes passed of every chain that scan_trace.py followed."""
    chains = {}
    flops = None
    for line in Path(path).read_text().splitlines():
        total = re.match(r"^scan flops (\d+), chained (\d+), spare (\d+)$", line)
        if total:
            flops = (int(total.group(1)) - int(total.group(3)), int(total.group(2)))
            continue
        if re.match(r"^spare \S+ outside the chains: ", line):
            continue
        match = TRACE.match(line.replace(" lanes", ""))
        if not match:
            sys.exit(f"scan record: unread line in {path}: {line}")
        chains[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(5).split())
    if sorted(chains) != list(range(count)):
        sys.exit(f"scan record: {path} traces chains {sorted(chains)}, not 0 to {count - 1}")
    if flops is None:
        sys.exit(f"scan record: no flop count in {path}")
    return chains, flops


def lane_totals(stitch_log):
    match = LANE_STITCH.search(Path(stitch_log).read_text())
    if not match:
        sys.exit(f"scan record: no stitching line in {stitch_log}")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the shift run's log")
    parser.add_argument("--lane-stitch", required=True, help="the lane's placement log")
    parser.add_argument("--lane-record", required=True, help="the lane's placed netlist, traced")
    parser.add_argument("--routed", required=True, help="the routed netlist of the run's level, traced")
    parser.add_argument("--top-chains", help="the top's scan_chains.txt")
    args = parser.parse_args()

    faults = []
    lane, flops = traced(args.lane_record, RING_CHAIN + 1)
    if flops[0] != flops[1]:
        faults.append(f"{flops[0] - flops[1]} scan flops on no chain in the lane's record")
    core, ring = lane_totals(args.lane_stitch)
    lane_core = sum(lane[index][0] for index in range(CORE_CHAINS))
    if lane_core != core or lane[RING_CHAIN][0] != ring:
        faults.append(f"the lane's record holds {lane_core} clk_core and {lane[RING_CHAIN][0]} clk_ring flops, "
                      f"stitched {core} and {ring}")

    if args.top_chains:
        count = 51
        routes = {}
        lengths, polarity = measured(args.log, count, routes)
        segments = {}
        for line in Path(args.top_chains).read_text().splitlines():
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                sys.exit(f"scan record: unread line in {args.top_chains}: {line}")
            segments[int(fields[0])] = int(fields[1])
        if sorted(segments) != list(range(count)):
            sys.exit(f"scan record: {args.top_chains} lists chains {sorted(segments)}, not 0 to {count - 1}")
        routed, flops = traced(args.routed, count)
        expected = {}
        for index, segment in segments.items():
            through = index <= RING_CHAIN
            expected[index] = segment + (LANES * lane[index][0] if through else 0)
            length, _, lanes = routed[index]
            if length != segment:
                faults.append(f"chain {index} holds {length} flops of the top in the routed netlist, recorded {segment}")
            if lanes != (RING_ORDER if through else []):
                faults.append(f"chain {index} passes {' '.join(lanes) or 'no lane'} in the routed netlist")

        # the top's segment comes first, then one lane chain after another
        for index in range(RING_CHAIN + 1):
            if lengths[index] is None:
                continue
            arrivals = [segments[index] + lane[index][0] * step for step in range(1, LANES + 1)]
            if routes.get(index) != arrivals:
                faults.append(f"chain {index} reaches the lanes' outputs at {routes.get(index)}, recorded {arrivals}")
    else:
        count = RING_CHAIN + 1
        lengths, polarity = measured(args.log, count)
        routed, flops = traced(args.routed, count)
        expected = {index: lane[index][0] for index in range(count)}
        for index in range(count):
            if routed[index][:2] != lane[index][:2]:
                faults.append(f"chain {index} is {' '.join(map(str, routed[index][:2]))} in the routed netlist, "
                              f"recorded {' '.join(map(str, lane[index][:2]))}")

    if flops[0] != flops[1]:
        faults.append(f"{flops[0] - flops[1]} scan flops on no chain in the routed netlist")
    for index in sorted(lengths):
        length = lengths[index]
        if length is None:
            faults.append(f"chain {index} broken, recorded {expected[index]}")
        elif length != expected[index]:
            faults.append(f"chain {index} length {length}, recorded {expected[index]}")
        elif polarity[index] != routed[index][1]:
            # eight lane chains of one index add an even count of inversions
            faults.append(f"chain {index} {polarity[index]}, traced {routed[index][1]}")

    domains = [("clk_core", range(CORE_CHAINS)), ("clk_ring", [RING_CHAIN]), ("clk_tx", [49, 50])]
    for domain, indices in domains:
        indices = [index for index in indices if index in lengths]
        found = [lengths[index] for index in indices if lengths[index] is not None]
        if found:
            exact = sum(1 for index in indices if lengths[index] == expected[index])
            print(f"scan record: {domain} {len(found)} of {len(indices)} chains, {min(found)} to {max(found)} flops, "
                  f"{exact} equal to their own record")
    print(f"scan record: {len(lengths)} chains, {len(faults)} faults")
    for fault in faults:
        print(f"FAULT {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
