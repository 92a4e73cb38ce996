#!/usr/bin/env python3
"""Idle-to-full ratio of standard-cell power from the two power reports."""
import argparse
import re
import sys

LANES = [f'u_lane_{lane}' for lane in range(8)]
GROUPS = ['sram', 'top', 'top/clock', 'top/register', 'top/logic'] + [
    f'{lane}{part}' for lane in LANES for part in ('', '/clock', '/register', '/logic')]
SOURCES_MIN_PCT = 95.0
NETS_MIN_PCT = 10.0
PINS_MIN_PCT = 90.0


def fail(message):
    print(f'idle-ratio: FAIL {message}')
    sys.exit(1)


def one(text, pattern, path, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f'{path}: {what} missing or unparsed')
    return found[0]


def read_propagated(path, run):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    if one(text, r'^run (\S+)$', path, 'run name') != run:
        fail(f'{path} is not of the {run} run')
    report = {'path': path}

    # annotation
    matched, total, share = one(text, r'^sources (\d+) of (\d+) annotated \(([\d.]+)%\)$', path, 'sources line')
    if float(share) < SOURCES_MIN_PCT:
        fail(f'{path}: only {share}% of registers, gates, SRAM outputs and inputs matched an RTL name '
             f'(at least {SOURCES_MIN_PCT}%)')
    report['sources'] = (int(matched), int(total))
    matched, total, share = one(text, r'^nets (\d+) of (\d+) annotated \(([\d.]+)%\)$', path, 'nets line')
    if float(share) < NETS_MIN_PCT:
        fail(f'{path}: only {share}% of nets annotated (at least {NETS_MIN_PCT}%)')
    report['nets'] = (int(matched), int(total), float(share))
    kept, annotated = one(text, r'^kept (\d+) of (\d+)$', path, 'kept line')
    if kept != annotated:
        fail(f'{path}: {int(annotated) - int(kept)} annotations did not reach the activity propagation')
    report['clocks'] = [float(value) for value in
                        one(text, r'^lane_clock_density_per_ns((?: \S+){8})$', path, 'lane clocks').split()]

    # power by group, in mW
    power = {}
    for group, values in re.findall(r'^power (\S+) (\S+ \S+ \S+ \S+)$', text, re.M):
        power[group] = [float(value) for value in values.split()]
    for group in GROUPS:
        if group not in power:
            fail(f'{path}: no power line for {group}')
    report['power'] = power

    # the timer's own total must agree with the sum by level
    total = float(one(text, r'^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%$', path, 'report_power total')) * 1e3
    summed = sum(power[group][3] for group in ['sram', 'top'] + LANES)
    if abs(total - summed) > 1e-3 * total:
        fail(f'{path}: the levels add up to {summed:.3f} mW, the timer reports {total:.3f} mW')
    report['cells'] = sum(power[group][3] for group in ['top'] + LANES)
    report['lanes'] = sum(power[group][3] for group in LANES)
    return report


def read(path, run):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    if one(text, r'^run (\S+)$', path, 'run name') != run:
        fail(f'{path} is not of the {run} run')
    report = {'path': path}

    # Every cell pin must carry simulated activity, but for the clock
    # networks, which keep the activity of the constraints' clocks.
    report['pins'] = {}
    for level in ['top'] + LANES:
        annotated, pins, clock_pins = (int(value) for value in one(
            text, rf'^pins {level} (\d+) of (\d+) annotated, (\d+) clock pins not$', path, f'pins line of {level}'))
        share = 100.0 * annotated / pins if pins else 0.0
        if share < PINS_MIN_PCT:
            fail(f'{path}: only {share:.1f}% of the cell pins of {level} carry simulated activity '
                 f'(at least {PINS_MIN_PCT}%)')
        if annotated + clock_pins != pins:
            pattern = r'^unannotated ((?!u_lane_)\S+)$' if level == 'top' else rf'^unannotated ({level}/\S+)$'
            first = re.search(pattern, text, re.M)
            fail(f'{path}: {pins - annotated - clock_pins} pins of {level} off the clock networks carry no '
                 f'simulated activity, such as {first.group(1) if first else "?"}')
        report['pins'][level] = share
    report['clocks'] = [float(value) for value in
                        one(text, r'^lane_clock_density_per_ns((?: \S+){8})$', path, 'lane clocks').split()]

    # power by group, in mW
    power = {}
    for group, values in re.findall(r'^power (\S+) (\S+ \S+ \S+ \S+)$', text, re.M):
        power[group] = [float(value) for value in values.split()]
    for group in GROUPS:
        if group not in power:
            fail(f'{path}: no power line for {group}')
    report['power'] = power

    # the timer's own total must agree with the sum by level
    total = float(one(text, r'^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%$', path, 'report_power total')) * 1e3
    summed = sum(power[group][3] for group in ['sram', 'top'] + LANES)
    if abs(total - summed) > 1e-3 * total:
        fail(f'{path}: the levels add up to {summed:.3f} mW, the timer reports {total:.3f} mW')
    report['cells'] = sum(power[group][3] for group in ['top'] + LANES)
    report['lanes'] = sum(power[group][3] for group in LANES)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--idle', required=True)
    parser.add_argument('--full', required=True)
    parser.add_argument('--cross-idle', required=True, help='the idle run with propagated activity')
    parser.add_argument('--cross-full', required=True, help='the workload run with propagated activity')
    parser.add_argument('--limit-pct', type=float, required=True)
    parser.add_argument('--period-ns', type=float, default=0.909)
    args = parser.parse_args()
    idle = read(args.idle, 'idle')
    full = read(args.full, 'workload')

    # every lane gate closed in the idle run, every lane clock running at full load
    running = 2.0 / args.period_ns
    for lane, density in enumerate(idle['clocks']):
        if density != 0.0:
            fail(f'lane {lane} clock toggles at {density} per ns in the idle run; its gate must be closed')
    for lane, density in enumerate(full['clocks']):
        if abs(density - running) > 0.01 * running:
            fail(f'lane {lane} clock toggles at {density} per ns at full load, {running:.4f} expected')

    for name, report in (('idle', idle), ('full', full)):
        power = report['power']
        lane_clock = sum(power[f'{lane}/clock'][3] for lane in LANES) / len(LANES)
        lane_register = sum(power[f'{lane}/register'][3] for lane in LANES) / len(LANES)
        print(f'idle-ratio: {name:4s} standard cells {report["cells"]:8.3f} mW (top {power["top"][3]:.3f}, '
              f'lanes {report["lanes"]:.3f}); a lane\'s clock tree {lane_clock:.3f} mW, its registers '
              f'{lane_register:.3f} mW; SRAMs {power["sram"][3]:.3f} mW, not counted')
        print(f'idle-ratio: {name:4s} cell pins with simulated activity: ' +
              ', '.join(f'{level} {share:.2f}%' for level, share in report['pins'].items()))
    lanes = [full['power'][lane][3] for lane in LANES]
    print(f'idle-ratio: full load of one lane {sum(lanes) / len(lanes):.3f} mW (lanes from {min(lanes):.3f} to '
          f'{max(lanes):.3f} mW)')

    # the former method, printed for comparison only
    cross_idle = read_propagated(args.cross_idle, 'idle')
    cross_full = read_propagated(args.cross_full, 'workload')
    print(f'idle-ratio: cross-check with propagated activity, not judged: idle {cross_idle["cells"]:.3f} mW over '
          f'full {cross_full["cells"]:.3f} mW = {100.0 * cross_idle["cells"] / cross_full["cells"]:.2f}%')
    ratio = 100.0 * idle['cells'] / full['cells']
    verdict = 'PASS' if ratio <= args.limit_pct else 'FAIL'
    print(f'idle-ratio: idle {idle["cells"]:.3f} mW over full {full["cells"]:.3f} mW = {ratio:.2f}% '
          f'(limit {args.limit_pct:g}%): {verdict}')
    if verdict != 'PASS':
        sys.exit(1)


if __name__ == '__main__':
    main()
