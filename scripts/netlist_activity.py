#!/usr/bin/env python3
"""Activity of one routed level over a bench run's window: the top's netlist in the bench, or one lane's netlist
driven by the port traffic that the RTL run recorded."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

LANES = [f'u_lane_{lane}' for lane in range(8)]
CUT = Path(__file__).with_name('saif_window.py')


def fail(message):
    print(f'activity: FAIL {message}')
    sys.exit(1)


def simulate(command, log):
    with open(log, 'w') as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    return status, open(log).read()


def traced(text, log, start, end, digits):
    found = re.findall(r'^ACTIVITY (from|to)_ns (\S+)$', text, re.M)
    if [(key, round(float(value), digits)) for key, value in found] != [('from', round(start, digits)),
                                                                         ('to', round(end, digits))]:
        fail(f'{log}: tracing did not run from {start} to {end} ns')


def cut(raw, out, start, end, scope, path, extra):
    command = [sys.executable, str(CUT), '--saif', raw, '--out', out, '--from-ns', str(start), '--to-ns', str(end),
               '--scope', scope, '--path', path] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        sys.exit(1)
    Path(raw).unlink()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=['top', 'lane'])
    parser.add_argument('--sim', required=True, help='the top in the bench, or the lane under its replay')
    parser.add_argument('--window', required=True, help='start and end of the RTL run\'s window, in ns')
    parser.add_argument('--run', help='bench plusargs of the top, e.g. "+test=idle +seed=2"')
    parser.add_argument('--start', help='FIGURE that opens the window, which the top must reach with the RTL')
    parser.add_argument('--lane', type=int, choices=range(8), help='lane whose traffic is replayed')
    parser.add_argument('--traffic', help='that lane\'s recorded traffic')
    parser.add_argument('--scope', default='activity_window/bench/dut', help='the design in the bench')
    parser.add_argument('--period-ns', type=float, default=0.909)
    parser.add_argument('--out', required=True, help='prefix of the log and the SAIF')
    args = parser.parse_args()
    try:
        start, end = (float(value) for value in open(args.window).read().split())
    except (OSError, ValueError):
        fail(f'{args.window} is missing or unparsed')
    raw = f'{args.out}.raw.saif'
    log = f'{args.out}.log'

    if args.level == 'top':
        # the bench on the top's netlist, with the lanes as RTL, up to the window's end
        if not args.run or not args.start:
            fail('the top needs --run and --start')
        status, text = simulate([args.sim] + args.run.split() + [
            f'+period_ns={args.period_ns}', f'+activity_from_ns={start}', f'+activity_to_ns={end}',
            f'+activity_saif={raw}'], log)
        if status != 0 or 'BENCH FAIL' in text or 'ACTIVITY FAIL' in text:
            fail(f'{log}: the bench failed on the top\'s netlist')
        figures = re.findall(rf'^FIGURE {args.start} (\S+)$', text, re.M)
        if len(figures) != 1 or float(figures[0]) != start:
            fail(f'{log}: the netlist reached {args.start} at {figures}, the RTL at {start}')
        traced(text, log, start, end, 1)
        cut(raw, f'{args.out}.saif', start, end, args.scope, args.scope,
            ['--drop'] + LANES + ['--clock', 'clk_core', '--period-ns', str(args.period_ns)])
        return

    # one lane's netlist under its recorded traffic, every recorded output change in the window compared
    if args.lane is None or not args.traffic:
        fail('a lane needs --lane and --traffic')
    try:
        lines = open(args.traffic).read().splitlines()
    except OSError as error:
        fail(f'cannot read {args.traffic}: {error.strerror}')
    changes = 0
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r'(\d+) ([cio]) ([0-9a-f]+)', line)
        if not match:
            fail(f'{args.traffic}:{number}: unparsed line')
        time_ps = int(match.group(1))
        if match.group(2) == 'o' and round(start * 1000) <= time_ps < round(end * 1000):
            changes += 1
    status, text = simulate([args.sim, f'+traffic={args.traffic}', f'+check_from_ns={start}',
                             f'+activity_from_ns={start}', f'+activity_to_ns={end}', f'+activity_saif={raw}'], log)
    if status != 0 or 'REPLAY FAIL' in text:
        fail(f'{log}: the replay failed')
    traced(text, log, start, end, 3)
    result = re.findall(r'^REPLAY (\d+) outputs checked, (\d+) mismatches$', text, re.M)
    if len(result) != 1:
        fail(f'{log}: no count of compared outputs')
    checked, mismatches = (int(value) for value in result[0])
    if mismatches:
        fail(f'{log}: {mismatches} of {checked} output changes differ from the RTL run')
    if checked != changes:
        fail(f'{log}: {checked} output changes compared, {changes} recorded in the window')
    if checked:
        print(f'activity: lane {args.lane} netlist matched the RTL at all {checked} output changes in the window')
    else:
        print(f'activity: lane {args.lane} has no output change in the window to compare')
    cut(raw, f'{args.out}.saif', start, end, 'lane_replay/u_lane', f'{args.scope}/{LANES[args.lane]}', [])


if __name__ == '__main__':
    main()
