#!/usr/bin/env python3
"""A lane's traffic with its first output change in the window inverted, and a window of 200 ns from it."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--traffic', required=True)
    parser.add_argument('--window', required=True)
    parser.add_argument('--out', required=True, help='prefix of the traffic and window written')
    args = parser.parse_args()
    start, _ = (float(value) for value in open(args.window).read().split())
    lines = open(args.traffic).read().splitlines()
    for number, line in enumerate(lines):
        time_ps, kind, value = line.split()
        if kind == 'o' and int(time_ps) >= round(start * 1000):
            inverted = format(int(value, 16) ^ ((1 << 4 * len(value)) - 1), f'0{len(value)}x')
            lines[number] = f'{time_ps} o {inverted}'
            break
    else:
        sys.exit(f'corrupt traffic: no output change after {start} ns in {args.traffic}')
    with open(f'{args.out}_0.traffic', 'w') as out:
        out.write('\n'.join(lines) + '\n')
    with open(f'{args.out}.window', 'w') as out:
        out.write(f'{start} {int(time_ps) / 1000 + 200:.1f}\n')
    print(f'corrupt traffic: output change at {time_ps} ps inverted')


if __name__ == '__main__':
    main()
