#!/usr/bin/env python3
"""Copy of the top's netlist with more hold buffers in front of each capture register of the reference bus."""
import argparse
import re
import sys

CAPTURE = re.compile(r'^(\s*\S+\s+)(\\u_fifo\.ref_(?:data|valid)_q\S*)(\s*\()(.*?\);)', re.M | re.S)
DATA = re.compile(r'\.D\((\s*(?:\\\S+\s|[^\s()]+)\s*)\)')
BUFFER = 'BUFx2_ASAP7_75t_R'


def fail(message):
    print(f'pad-bus: FAIL {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--per-chain', type=int, required=True, help='buffers added in front of each register')
    parser.add_argument('netlist')
    parser.add_argument('out')
    args = parser.parse_args()
    text = open(args.netlist).read()

    # each register's data input moves to the end of a new chain
    wires = []
    cells = []

    def pad(match):
        chain = len(cells) // args.per_chain
        pins = match.group(4)
        found = DATA.search(pins)
        if not found:
            fail(f'{match.group(2)} has no data input')
        source = found.group(1).strip() + (' ' if found.group(1).strip().startswith('\\') else '')
        for stage in range(args.per_chain):
            net = f'hold_pad_net_{chain}_{stage}'
            wires.append(f'  wire {net};\n')
            cells.append(f'  {BUFFER} hold_pad_{chain}_{stage} (.A({source}),\n    .Y({net}));\n')
            source = net
        pins = pins[:found.start()] + f'.D({source})' + pins[found.end():]
        return match.group(1) + match.group(2) + match.group(3) + pins

    text = CAPTURE.sub(pad, text)
    registers = len(cells) // args.per_chain
    if registers != 193:
        fail(f'{registers} capture registers of the reference bus found, 193 expected')

    # new wires after the module's header, new cells before its end
    header = re.search(r'^module tusker_pcc\b.*?\);\n', text, re.M | re.S)
    end = text.find('endmodule', header.end()) if header else -1
    if end < 0:
        fail(f'{args.netlist} has no module tusker_pcc')
    text = text[:header.end()] + ''.join(wires) + text[header.end():end] + ''.join(cells) + text[end:]
    open(args.out, 'w').write(text)
    print(f'pad-bus: {len(cells)} hold buffers added, {args.per_chain} in front of each of {registers} capture '
          f'registers, in {args.out}')


if __name__ == '__main__':
    main()
