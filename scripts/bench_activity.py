#!/usr/bin/env python3
"""Activity of one bench run over its FIGURE window, from a SAIF of the RTL."""
import argparse
import re
import subprocess
import sys

FIELD = re.compile(r'\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)')
SCALE = {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3}


def fail(message):
    print(f'activity: FAIL {message}')
    sys.exit(1)


def unescape(name):
    return name.replace('\\', '')


def read(path):
    """Returns {dotted name: (toggles, high ns)} and the end time in ns."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    unit_ns = None
    end_ns = None
    stack = []
    bits = {}
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith('//'):
            continue
        opened = line.count('(')
        closed = line.count(')')
        if opened == closed:
            words = line.strip('()').split()
            if words[0] == 'TIMESCALE':
                match = re.fullmatch(r'(\d+)\s*(fs|ps|ns|us)', ' '.join(words[1:]))
                if not match:
                    fail(f'{path}:{number}: unreadable TIMESCALE')
                unit_ns = int(match.group(1)) * SCALE[match.group(2)]
            elif words[0] == 'DURATION':
                if unit_ns is None or len(words) != 2 or not words[1].isdigit():
                    fail(f'{path}:{number}: unreadable DURATION')
                end_ns = int(words[1]) * unit_ns
            elif stack and stack[-1][0] == 'NET':
                values = dict((key, int(value)) for key, value in FIELD.findall(line))
                if 'TC' not in values or 'T1' not in values:
                    fail(f'{path}:{number}: net without TC or T1')
                path_names = [name for kind, name in stack if kind == 'INSTANCE']
                bits['.'.join(path_names + [unescape(words[0])])] = (values['TC'], values['T1'] * unit_ns)
            elif words[0] not in ('SAIFVERSION', 'DIRECTION', 'DESIGN', 'DATE', 'VENDOR',
                                  'PROGRAM_NAME', 'VERSION', 'DIVIDER'):
                fail(f'{path}:{number}: unparsed line: {line}')
        elif opened == closed + 1:
            words = line.lstrip('(').split()
            stack.append((words[0], unescape(words[1]) if len(words) > 1 else ''))
        elif closed == opened + 1 and line == ')':
            if not stack:
                fail(f'{path}:{number}: unbalanced parenthesis')
            stack.pop()
        else:
            fail(f'{path}:{number}: unparsed line: {line}')
    if stack:
        fail(f'{path}: ends inside {stack[-1][0]} {stack[-1][1]}')
    if unit_ns is None or end_ns is None:
        fail(f'{path}: no TIMESCALE or DURATION')
    return bits, end_ns


def simulate(command, log):
    with open(log, 'w') as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    return status, open(log).read()


def figure(text, name, log):
    values = re.findall(rf'^FIGURE {name} (\S+)$', text, re.M)
    if len(values) != 1:
        fail(f'{log} prints FIGURE {name} {len(values)} times, once expected')
    try:
        return float(values[0])
    except ValueError:
        fail(f'{log}: unparsed FIGURE {name} {values[0]}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='bench built with SAIF tracing')
    parser.add_argument('--run', required=True, help='bench plusargs, e.g. "+test=idle +seed=2"')
    parser.add_argument('--start', required=True, help='FIGURE that opens the window')
    parser.add_argument('--end', required=True, help='FIGURE that closes the window')
    parser.add_argument('--scope', default='activity_window.bench.dut')
    parser.add_argument('--clock', default='clk_core')
    parser.add_argument('--period-ns', type=float, default=0.909)
    parser.add_argument('--traffic', help='prefix of the lanes\' port traffic, recorded in the traced run')
    parser.add_argument('--out', required=True, help='prefix of the logs, the SAIF and the activity table')
    args = parser.parse_args()
    plusargs = args.run.split() + [f'+period_ns={args.period_ns}']

    # the whole run, as the bench's own check sees it
    log = f'{args.out}.bench.log'
    status, text = simulate([args.sim] + plusargs, log)
    if status != 0 or 'BENCH FAIL' in text or not re.search(r'^BENCH PASS$', text, re.M):
        fail(f'{log}: the bench run {args.run} did not pass')
    start = figure(text, args.start, log)
    end = figure(text, args.end, log)
    if end <= start:
        fail(f'{log}: window {start} to {end} ns is empty')

    # The same run again, traced from the window's start and stopped at its
    # end; it must reach the same window.
    log = f'{args.out}.trace.log'
    saif = f'{args.out}.saif'
    traffic = [f'+traffic={args.traffic}'] if args.traffic else []
    status, text = simulate([args.sim] + plusargs + traffic + [f'+activity_from_ns={start}', f'+activity_to_ns={end}',
                                                               f'+activity_saif={saif}'], log)
    if status != 0 or 'ACTIVITY FAIL' in text:
        fail(f'{log}: the traced run failed')
    if figure(text, args.start, log) != start:
        fail(f'{log}: the traced run reached {args.start} at another time')
    traced = re.findall(r'^ACTIVITY (from|to)_ns (\S+)$', text, re.M)
    if [(key, float(value)) for key, value in traced] != [('from', start), ('to', end)]:
        fail(f'{log}: tracing did not run from {start} to {end} ns')

    if args.traffic:
        recorded = sorted(int(lane) for lane in re.findall(r'^TRAFFIC lane (\d) to ', text, re.M))
        if recorded != list(range(8)) or 'TRAFFIC FAIL' in text:
            fail(f'{log}: the traffic of lanes {recorded} was recorded, of all eight expected')

    bits, end_ns = read(saif)
    window_ns = end - start

    # The simulator counts toggles and high time from the start of tracing
    # but gives DURATION from time 0, so the file must end exactly at the
    # window's end, and the clock must show the window's length.
    if abs(end_ns - end) > 0.01:
        fail(f'{saif} ends at {end_ns:.1f} ns, not at the window end {end:.1f} ns')
    prefix = args.scope + '.'
    design = {name[len(prefix):]: value for name, value in bits.items() if name.startswith(prefix)}
    if not design:
        fail(f'nothing under {args.scope} in {saif}')
    if args.clock not in design:
        fail(f'no {args.clock} under {args.scope} in {saif}')
    cycles = window_ns / args.period_ns
    toggles = design[args.clock][0]
    if abs(toggles - 2 * cycles) > 2:
        fail(f'{args.clock} toggles {toggles} times in the window, {2 * cycles:.0f} expected')
    late = [name for name, (_, high) in design.items() if high > window_ns + 0.01]
    if late:
        fail(f'{len(late)} bits are high longer than the window, such as {late[0]}')

    with open(f'{args.out}.window', 'w') as out:
        out.write(f'{start} {end}\n')
    with open(f'{args.out}.activity', 'w') as out:
        for name, (toggle_count, high) in sorted(design.items()):
            out.write(f'{name} {toggle_count / cycles:.6g} {high / window_ns:.6g}\n')
    busy = sum(1 for toggle_count, _ in design.values() if toggle_count > 1)
    print(f'activity: {args.run}, {args.start} {start:.1f} to {args.end} {end:.1f} ns, '
          f'{cycles:.0f} cycles of {args.clock}, {len(design)} bits, {busy} toggling')


if __name__ == '__main__':
    main()
