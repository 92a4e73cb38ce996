#!/usr/bin/env python3
"""Cut one instance out of a simulator's SAIF, over the window in which it was traced, under a new path."""
import argparse
import re
import sys

FIELD = re.compile(r'\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)')
NET = re.compile(r'^(\s*)\((\S+)((?:\s*\((?:T0|T1|TZ|TX|TB|TC|IG)\s+\d+\))+)\)\s*$')
SCALE = {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3}
HEADER = ('SAIFVERSION', 'DIRECTION', 'DESIGN', 'DATE', 'VENDOR', 'PROGRAM_NAME', 'VERSION', 'DIVIDER')


def fail(message):
    print(f'saif: FAIL {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--saif', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--from-ns', type=float, required=True, help='time at which tracing started')
    parser.add_argument('--to-ns', type=float, required=True, help='time at which the run ended')
    parser.add_argument('--scope', required=True, help='instance to keep, as a path with /')
    parser.add_argument('--path', required=True, help='path under which it is written')
    parser.add_argument('--drop', nargs='*', default=[], help='instances directly below the scope to leave out')
    parser.add_argument('--clock', help='net of the scope that must toggle twice a period')
    parser.add_argument('--period-ns', type=float, default=0.909)
    args = parser.parse_args()
    scope = args.scope.split('/')
    path = args.path.split('/')
    window_ns = args.to_ns - args.from_ns
    if window_ns <= 0:
        fail(f'window {args.from_ns} to {args.to_ns} ns is empty')

    try:
        source = open(args.saif)
    except OSError as error:
        fail(f'cannot read {args.saif}: {error.strerror}')
    unit_ns = None
    window = None
    stack = []
    kept = []
    nets = toggling = unknown = 0
    clock_toggles = None
    skipping = None
    for number, raw in enumerate(source, 1):
        line = raw.strip()
        if not line or line.startswith('//'):
            continue
        net = NET.match(raw)
        if net:
            if not stack or stack[-1][0] != 'NET':
                fail(f'{args.saif}:{number}: net outside a NET group')
            if skipping is not None or [name for kind, name in stack if kind == 'INSTANCE'][:len(scope)] != scope:
                continue
            if window is None:
                fail(f'{args.saif}:{number}: net ahead of DURATION')
            values = dict((key, int(value)) for key, value in FIELD.findall(net.group(3)))
            if 'TC' not in values or 'T1' not in values:
                fail(f'{args.saif}:{number}: net without TC or T1')

            # T1, TX and TZ are counted from the start of tracing, T0 from time 0
            busy = values['T1'] + values.get('TX', 0) + values.get('TZ', 0)
            if busy > window:
                fail(f'{args.saif}:{number}: {net.group(2)} is high or unknown longer than the window')
            values['T0'] = window - busy
            nets += 1
            toggling += values['TC'] > 0
            unknown += values.get('TX', 0) > 0
            instances = [name for kind, name in stack if kind == 'INSTANCE']
            if args.clock and len(instances) == len(scope) and net.group(2) == args.clock:
                clock_toggles = values['TC']
            fields = ' '.join(f'({key} {values[key]})' for key in ('T0', 'T1', 'TZ', 'TX', 'TB', 'TC', 'IG')
                              if key in values)
            kept.append(f'{" " * (len(stack) + len(path) - len(scope))}({net.group(2)} {fields})')
            continue
        opened = line.count('(')
        closed = line.count(')')
        if opened == closed:
            words = line.strip('()').split()
            if words[0] == 'TIMESCALE':
                match = re.fullmatch(r'(\d+)\s*(fs|ps|ns|us)', ' '.join(words[1:]))
                if not match:
                    fail(f'{args.saif}:{number}: unreadable TIMESCALE')
                unit_ns = int(match.group(1)) * SCALE[match.group(2)]
                timescale = line
                window = round(window_ns / unit_ns)
            elif words[0] == 'DURATION':
                if unit_ns is None or len(words) != 2 or not words[1].isdigit():
                    fail(f'{args.saif}:{number}: unreadable DURATION')
                if abs(int(words[1]) * unit_ns - args.to_ns) > 0.01:
                    fail(f'{args.saif} ends at {int(words[1]) * unit_ns:.3f} ns, not at {args.to_ns:.3f} ns')
            elif words[0] not in HEADER:
                fail(f'{args.saif}:{number}: unparsed line: {line}')
        elif opened == closed + 1:
            words = line.lstrip('(').split()
            stack.append((words[0], words[1] if len(words) > 1 else ''))
            instances = [name for kind, name in stack if kind == 'INSTANCE']
            inside = instances[:len(scope)] == scope
            if words[0] == 'INSTANCE' and len(instances) == len(scope) + 1 and inside and words[1] in args.drop:
                skipping = len(stack)
            if skipping is None and inside and (words[0] != 'INSTANCE' or len(instances) > len(scope)):
                kept.append(f'{" " * (len(stack) - 1 + len(path) - len(scope))}{line}')
        elif closed == opened + 1 and line == ')':
            if not stack:
                fail(f'{args.saif}:{number}: unbalanced parenthesis')
            instances = [name for kind, name in stack if kind == 'INSTANCE']
            inside = instances[:len(scope)] == scope
            if skipping is None and inside and (stack[-1][0] != 'INSTANCE' or len(instances) > len(scope)):
                kept.append(f'{" " * (len(stack) - 1 + len(path) - len(scope))})')
            if skipping == len(stack):
                skipping = None
            stack.pop()
        else:
            fail(f'{args.saif}:{number}: unparsed line: {line}')
    source.close()
    if stack:
        fail(f'{args.saif}: ends inside {stack[-1][0]} {stack[-1][1]}')
    if unit_ns is None or window is None:
        fail(f'{args.saif}: no TIMESCALE or DURATION')
    if nets == 0:
        fail(f'nothing under {args.scope} in {args.saif}')
    if args.clock:
        cycles = window_ns / args.period_ns
        if clock_toggles is None:
            fail(f'no {args.clock} under {args.scope} in {args.saif}')
        if abs(clock_toggles - 2 * cycles) > 2:
            fail(f'{args.clock} toggles {clock_toggles} times in the window, {2 * cycles:.0f} expected')

    with open(args.out, 'w') as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f'{timescale}\n(DURATION {window})\n')
        for depth, name in enumerate(path):
            out.write(f'{" " * depth}(INSTANCE {name}\n')
        out.write('\n'.join(kept) + '\n')
        for depth in reversed(range(len(path))):
            out.write(f'{" " * depth})\n')
        out.write(')\n')
    print(f'saif: {args.scope} of {args.saif} over {args.from_ns:.3f} to {args.to_ns:.3f} ns as {args.path}, '
          f'{nets} nets, {toggling} toggling, {unknown} unknown for part of the window')


if __name__ == '__main__':
    main()
