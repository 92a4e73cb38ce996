"""Hold the chain lengths of a scan shift run to the stitching's own record.

The lane's stitching logs only its flop counts: its clk_core flops are cut
into 48 columns of equal count, so every chain holds the floor or the
ceiling of the mean, and together they hold them all. The top's stitching
writes each of its own segments to scan_chains.txt, and a chain through the
lanes adds the lane's chain of the same index eight times, after the top's
segment.
"""
import argparse
import re
import sys
from pathlib import Path

LANES = 8
CORE_CHAINS = 48
RING_CHAIN = 48
CHAIN = re.compile(r"^chain (\d+) (\w+) (?:length (\d+) (inverted|true), (\d+) bits intact"
                   r"(?:, through lanes at((?: \d+| -1)+))?(.*)|broken: .*)$")
LANE_STITCH = re.compile(r"^scan stitch: (\d+) clk_core flops in 48 chains, (\d+) clk_ring flops in one$", re.M)


def measured(path, count, routes=None):
    lengths = {}
    lines = Path(path).read_text().splitlines()
    for line in lines:
        match = CHAIN.match(line)
        if match:
            index = int(match.group(1))
            if index in lengths:
                sys.exit(f"scan record: chain {index} reported twice in {path}")
            lengths[index] = int(match.group(3)) if match.group(3) else None
            if routes is not None and match.group(6):
                routes[index] = [int(delay) for delay in match.group(6).split()]
        elif line.startswith("chain "):
            sys.exit(f"scan record: unread line in {path}: {line}")
    if sorted(lengths) != list(range(count)):
        sys.exit(f"scan record: {path} reports chains {sorted(lengths)}, not 0 to {count - 1}")
    return lengths


def lane_expected(stitch_log):
    match = LANE_STITCH.search(Path(stitch_log).read_text())
    if not match:
        sys.exit(f"scan record: no stitching line in {stitch_log}")
    core, ring = int(match.group(1)), int(match.group(2))
    low, high = core // CORE_CHAINS, -(-core // CORE_CHAINS)
    expected = {index: (low, high) for index in range(CORE_CHAINS)}
    expected[RING_CHAIN] = (ring, ring)
    return expected, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the shift run's log")
    parser.add_argument("--lane-stitch", required=True, help="the lane's placement log")
    parser.add_argument("--top-chains", help="the top's scan_chains.txt")
    parser.add_argument("--lane-log", help="the lane's own shift run, for the top")
    args = parser.parse_args()

    faults = []
    lane, lane_core = lane_expected(args.lane_stitch)
    if args.top_chains:
        routes = {}
        lengths = measured(args.log, 51, routes)
        lane_lengths = measured(args.lane_log, 49)
        if any(length is None for length in lane_lengths.values()):
            sys.exit(f"scan record: {args.lane_log} has a broken chain")
        segments = {}
        for line in Path(args.top_chains).read_text().splitlines():
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                sys.exit(f"scan record: unread line in {args.top_chains}: {line}")
            segments[int(fields[0])] = int(fields[1])
        if sorted(segments) != list(range(51)):
            sys.exit(f"scan record: {args.top_chains} lists chains {sorted(segments)}, not 0 to 50")
        expected = {}
        for index, segment in segments.items():
            total = segment + (LANES * lane_lengths[index] if index <= RING_CHAIN else 0)
            expected[index] = (total, total)

        # the top's segment comes first, then one lane chain after another
        for index in range(RING_CHAIN + 1):
            if lengths[index] is None:
                continue
            arrivals = [segments[index] + lane_lengths[index] * step for step in range(1, LANES + 1)]
            if routes.get(index) != arrivals:
                faults.append(f"chain {index} reaches the lanes' outputs at {routes.get(index)}, recorded {arrivals}")
    else:
        lengths = measured(args.log, 49)
        expected = lane
        core = [lengths[index] for index in range(CORE_CHAINS) if lengths[index] is not None]
        if len(core) == CORE_CHAINS and sum(core) != lane_core:
            faults.append(f"clk_core chains hold {sum(core)} flops, stitched {lane_core}")

    for index in sorted(lengths):
        low, high = expected[index]
        record = str(low) if low == high else f"{low} or {high}"
        length = lengths[index]
        if length is None:
            faults.append(f"chain {index} broken, recorded {record}")
        elif not low <= length <= high:
            faults.append(f"chain {index} length {length}, recorded {record}")

    domains = [("clk_core", range(CORE_CHAINS)), ("clk_ring", [RING_CHAIN]), ("clk_tx", [49, 50])]
    for domain, indices in domains:
        indices = [index for index in indices if index in lengths]
        found = [lengths[index] for index in indices if lengths[index] is not None]
        if found:
            print(f"scan record: {domain} {len(found)} of {len(indices)} chains, {min(found)} to {max(found)} flops, "
                  f"recorded {min(expected[index][0] for index in indices)} to {max(expected[index][1] for index in indices)}")
    print(f"scan record: {len(lengths)} chains, {len(faults)} faults")
    for fault in faults:
        print(f"FAULT {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
