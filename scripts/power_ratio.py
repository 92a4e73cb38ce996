#!/usr/bin/env python3
"""Idle-to-full ratio of standard-cell power from the two power reports."""
import argparse
import re
import sys

LANES = [f'u_lane_{lane}' for lane in range(8)]
GROUPS = ['sram', 'top', 'top/clock', 'top/register', 'top/logic'] + [
    f'{lane}{part}' for lane in LANES for part in ('', '/clock', '/register', '/logic')]
UNITS = [
    ('u_hist', 'history packers (u_hist_*)'),
    ('u_hist_ram', 'history SRAM clocks (u_ram_gate, clk_sram)'),
    ('u_step', 'step normalizer (u_step)'),
    ('u_fifo', 'reference FIFO (u_fifo)'),
    ('u_summer', 'summer (u_summer)'),
    ('u_bcast', 'broadcast (u_bcast)'),
    ('u_power', 'power capture (u_power)'),
    ('u_ring', 'ring node (u_ring)'),
    ('u_rx', 'receive (u_rx)'),
    ('u_timing', 'timing (u_timing)'),
    ('u_reset', 'reset (u_reset)'),
    ('u_gate', 'lane gates (u_gate_*)'),
]
KINDS = ('register', 'clock', 'logic')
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

    # the top's own cells by unit, which must add up to the top
    units = {}
    for group, values in power.items():
        parts = group.split('/')
        if parts[:2] == ['top', 'unit'] and len(parts) == 4 and parts[3] in KINDS:
            units.setdefault(parts[2], dict.fromkeys(KINDS, 0.0))[parts[3]] = values[3]
    for unit, _ in UNITS:
        if unit not in units:
            fail(f'{path}: no cell of the top is named under {unit}, so its power cannot be told apart')
    if not any(unit.startswith('tree_') for unit in units):
        fail(f'{path}: no clock tree cell of the top traced to a clock port')
    summed = sum(sum(kinds.values()) for kinds in units.values())
    if abs(summed - power['top'][3]) > 1e-3 * power['top'][3]:
        fail(f'{path}: the units add up to {summed:.3f} mW, the top\'s own cells draw {power["top"][3]:.3f} mW')
    report['units'] = units
    return report


def unit_table(idle, full):
    """The top's idle power by unit and kind of cell, with each unit's full load beside it."""
    known = [unit for unit, _ in UNITS]
    labels = dict(UNITS)
    trees = sorted(unit for unit in idle['units'] if unit.startswith('tree_'))
    for tree in trees:
        labels[tree] = f'clock tree and trunk, {tree[5:]}'
    labels['shared'] = 'shared, lane and port logic'
    others = sorted(set(idle['units']) - set(known) - set(trees) - {'shared'})
    rows = known + trees + others + (['shared'] if 'shared' in idle['units'] else [])

    print("idle-ratio: top's own cells by unit, mW      idle: registers    clock    other    total   full load")
    sums = dict.fromkeys(KINDS + ('total', 'full'), 0.0)
    for unit in rows:
        kinds = idle['units'].get(unit, dict.fromkeys(KINDS, 0.0))
        total = sum(kinds.values())
        full_total = sum(full['units'].get(unit, {}).values())
        for kind in KINDS:
            sums[kind] += kinds[kind]
        sums['total'] += total
        sums['full'] += full_total
        print(f'idle-ratio:   {labels.get(unit, unit):44s} {kinds["register"]:8.3f} {kinds["clock"]:8.3f} '
              f'{kinds["logic"]:8.3f} {total:8.3f}    {full_total:8.3f}')
    label = "all of the top's own cells"
    print(f'idle-ratio:   {label:44s} {sums["register"]:8.3f} {sums["clock"]:8.3f} '
          f'{sums["logic"]:8.3f} {sums["total"]:8.3f}    {sums["full"]:8.3f}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--idle', required=True)
    parser.add_argument('--full', required=True)
    parser.add_argument('--cross-idle', required=True, help='the idle run with propagated activity')
    parser.add_argument('--cross-full', required=True, help='the workload run with propagated activity')
    parser.add_argument('--limit-pct', type=float, required=True)
    parser.add_argument('--top-idle-limit-mw', type=float, required=True,
                        help="most idle power of the top's own cells")
    parser.add_argument('--full-limit-mw', type=float, required=True, help='most full-load standard-cell power')
    parser.add_argument('--sram-before-mw', type=float, nargs=2, required=True, metavar=('IDLE', 'FULL'),
                        help='SRAM power of the earlier release, for comparison')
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
    unit_table(idle, full)
    for name, report, before in (('idle', idle, args.sram_before_mw[0]), ('full', full, args.sram_before_mw[1])):
        print(f'idle-ratio: {name:4s} SRAMs {report["power"]["sram"][3]:.3f} mW, an estimate from the typical-only '
              f'view (before: {before:.3f} mW), not counted')

    # goals, each judged apart
    verdicts = []
    top_idle = idle['power']['top'][3]
    verdicts.append('PASS' if top_idle <= args.top_idle_limit_mw else 'FAIL')
    print(f'idle-ratio: idle top\'s own cells {top_idle:.3f} mW (limit {args.top_idle_limit_mw} mW): {verdicts[-1]}')
    verdicts.append('PASS' if full['cells'] <= args.full_limit_mw else 'FAIL')
    print(f'idle-ratio: full standard cells {full["cells"]:.3f} mW (limit {args.full_limit_mw} mW): {verdicts[-1]}')
    ratio = 100.0 * idle['cells'] / full['cells']
    verdicts.append('PASS' if ratio <= args.limit_pct else 'FAIL')
    print(f'idle-ratio: idle {idle["cells"]:.3f} mW over full {full["cells"]:.3f} mW = {ratio:.2f}% '
          f'(limit {args.limit_pct:g}%): {verdicts[-1]}')
    if 'FAIL' in verdicts:
        sys.exit(1)


if __name__ == '__main__':
    main()
