#!/usr/bin/env python3
"""Run the flow's make targets in order, each only when its inputs' content changed.

A stage's key is a hash of the content of its own input files and of the
keys of the stages it reads from. A stage runs again when its key differs
from the one stored after its last successful run, or when one of its
outputs is missing, so file dates never decide anything.
"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys

# make reads its includes for every stage, and the tools' hooks are sourced by
# the layout scripts, so each of them is an input of every stage
TOOLS = ["tools/*.mk", "tools/*.tcl", "Makefile", "flow/handoff/handoff.mk", "eco/eco.mk",
         "tb/gating/gating.mk", "flow/rehearsal/rehearsal.mk"]
LANE_FLOW = ["flow/lane/*.tcl", "flow/sdc/pcc_lane_*.sdc", "scripts/*.py"] + TOOLS
SPARES = ["flow/spares/*.tcl"]
TOP_FLOW = ["flow/top/*.tcl", "flow/spares/*.tcl", "flow/lane/report.tcl", "flow/sdc/tusker_pcc_*.sdc", "scripts/*.py"] + TOOLS
# name, stages read, own inputs, outputs (below the build folder)
STAGES = [
    ("lane-synth", [], ["rtl/lane/*.v", "rtl/common/*.v", "flow/sdc/pcc_lane_func.sdc"] + TOOLS,
     ["synth/pcc_lane.v"]),
    ("lane-floorplan", ["lane-synth"], LANE_FLOW, ["lane/floorplan.odb"]),
    ("lane-gplace", ["lane-floorplan"], LANE_FLOW, ["lane/gplaced.odb"]),
    ("lane-spares", ["lane-gplace"], LANE_FLOW + SPARES, ["lane/spared.odb"]),
    ("lane-place", ["lane-spares"], LANE_FLOW, ["lane/placed.odb", "lane/placed.def"]),
    ("lane-cts", ["lane-place"], LANE_FLOW, ["lane/cts.odb"]),
    ("lane-route", ["lane-cts"], LANE_FLOW, ["lane/routed.odb"]),
    ("lane-finish", ["lane-route"], LANE_FLOW,
     ["lane/final.odb", "lane/final.def", "lane/final.v", "lane/final.spef"]),
    ("lane-gds", ["lane-finish"], LANE_FLOW, ["lane/final.gds"]),
    ("lane-views", ["lane-finish"], LANE_FLOW,
     ["lane/views/pcc_lane.lef", "lane/views/pcc_lane_SS.lib", "lane/views/pcc_lane_TT.lib",
      "lane/views/pcc_lane_FF.lib"]),
    ("top-synth", [], ["rtl/*/*.v", "flow/sdc/tusker_pcc_func.sdc"] + TOOLS, ["synth/tusker_pcc.v"]),
    ("top-floorplan", ["top-synth", "lane-views"], TOP_FLOW, ["top/floorplan.odb"]),
    ("top-gplace", ["top-floorplan"], TOP_FLOW, ["top/gplaced.odb"]),
    ("top-spares", ["top-gplace"], TOP_FLOW, ["top/spared.odb"]),
    ("top-place", ["top-spares"], TOP_FLOW, ["top/placed.odb", "top/placed.def"]),
    ("top-scan", ["top-place"], TOP_FLOW, ["top/scan.odb"]),
    ("top-cts", ["top-scan"], TOP_FLOW, ["top/cts.odb"]),
    ("top-route", ["top-cts"], TOP_FLOW, ["top/routed.odb"]),
    ("top-eco", ["top-route"], TOP_FLOW, ["top/eco.odb"]),
    ("top-finish", ["top-eco"], TOP_FLOW,
     ["top/final.odb", "top/final.def", "top/final.v", "top/final.spef"]),
    ("top-gds", ["top-finish", "lane-gds"], TOP_FLOW, ["top/final.gds"]),
    ("top-views", ["top-finish"], TOP_FLOW,
     ["top/views/tusker_pcc.lef", "top/views/tusker_pcc_SS.lib", "top/views/tusker_pcc_TT.lib",
      "top/views/tusker_pcc_FF.lib"]),
]
BY_NAME = {stage[0]: stage for stage in STAGES}


def files_of(patterns):
    found = []
    for pattern in patterns:
        matches = sorted(path for path in glob.glob(pattern) if os.path.isfile(path))
        if not matches:
            sys.exit(f"stages: no file matches {pattern}")
        found.extend(matches)
    return sorted(set(found) - {"scripts/stages.py"})


def key_of(name, keys):
    _, reads, inputs, _ = BY_NAME[name]
    digest = hashlib.sha256()
    for path in files_of(inputs):
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for upstream in reads:
        digest.update(keys[upstream].encode())
    return digest.hexdigest()


def needed(targets):
    order = []

    def visit(name):
        if name not in BY_NAME:
            sys.exit(f"stages: no stage {name}")
        for upstream in BY_NAME[name][1]:
            visit(upstream)
        if name not in order:
            order.append(name)

    for target in targets:
        visit(target)
    return [stage[0] for stage in STAGES if stage[0] in order]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    stamps = os.path.join(args.build, "stamps")
    os.makedirs(stamps, exist_ok=True)
    keys = {}
    for name in needed(args.targets):
        keys[name] = key_of(name, keys)
        stamp = os.path.join(stamps, name)
        stored = open(stamp).read().strip() if os.path.exists(stamp) else ""
        outputs = [os.path.join(args.build, path) for path in BY_NAME[name][3]]
        missing = [path for path in outputs if not os.path.exists(path)]
        if stored == keys[name] and not missing:
            print(f"stages: {name} unchanged")
            continue
        reason = "missing " + missing[0] if missing else "inputs changed"
        print(f"stages: {name} runs ({reason})", flush=True)
        if args.dry_run:
            continue
        if os.path.exists(stamp):
            os.remove(stamp)
        status = subprocess.call(["make", "--no-print-directory", f"BUILD={args.build}", name])
        if status != 0:
            sys.exit(f"stages: {name} failed")
        missing = [path for path in outputs if not os.path.exists(path)]
        if missing:
            sys.exit(f"stages: {name} wrote no {missing[0]}")
        with open(stamp, "w") as handle:
            handle.write(keys[name] + "\n")


if __name__ == "__main__":
    main()
