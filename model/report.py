import argparse
import sys

import pcc
import scenarios


def main(argv=None):
    parser = argparse.ArgumentParser(description="print the ERLE of every scenario per window of 1,024 samples")
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--d-min", type=int, default=14)
    parser.add_argument("--d-max", type=int, default=1250)
    parser.add_argument("--fifo-latency", type=int, default=5)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)

    params = pcc.Params(args.taps, args.d_min, args.d_max)
    results = scenarios.evaluate(params, args.fifo_latency, args.only, args.workers)
    for scenario, outcome, rows, lanes in results:
        print("%s: %s" % (scenario.name, scenario.summary))
        print("  %-10s %s" % ("window", " ".join("%5d" % row["window"] for row in rows)))
        for index, run in enumerate(outcome["runs"]):
            print("  %-10s %s" % (run.label, " ".join("%5.1f" % value for value in run.erle)))
        marks = []
        for row in rows:
            mark = ""
            if row["flags"] & 4:
                mark = "exact"
            elif row["flags"] & 1:
                mark = ">%.1f" % row["lower"]
            elif row["flags"] & 2:
                mark = "<%.1f" % row["upper"]
            marks.append("%5s" % mark if len(mark) <= 5 else mark[:5])
        print("  %-10s %s" % ("bound", " ".join(marks)))
        for lane, entry in enumerate(lanes):
            if entry["flags"] & 1:
                status = ""
                if entry["flags"] & 2:
                    status = ", status %d" % entry["status"]
                print("  lane %d delay %d..%d%s" % (lane, entry["delay_lo"], entry["delay_hi"], status))
        print()

    # converged figure: last window, lowest over the bench timings
    print("%-13s %10s %10s" % ("scenario", "F=%d" % args.fifo_latency, "F=%d" % (args.fifo_latency + 1)))
    for scenario, outcome, rows, lanes in results:
        final = {}
        for run in outcome["runs"]:
            key = run.label.split()[0]
            final[key] = min(final.get(key, 99.0), float(run.erle[-1]))
        print("%-13s %7.1f dB %7.1f dB" % (scenario.name, final["F=%d" % args.fifo_latency],
                                          final["F=%d" % (args.fifo_latency + 1)]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
