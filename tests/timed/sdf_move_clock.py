#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sdf_move_clock.py    Delay file with one clock pin made late
# ------------------------------------------------------------------------------
"""Copy a delay file, adding a delay to the wire into one clock pin."""

import argparse
import re
import sys

VALUE = re.compile(r'-?\d+(?:\.\d*)?')


def sdf_name(instance):
    """Netlist name to the delay file's form, with its own dots escaped."""
    return re.sub(r'([^A-Za-z0-9_])', r'\\\1', instance.lstrip('\\').rstrip())


def later(triple, delay):
    return VALUE.sub(lambda match: f'{float(match.group(0)) + delay:.4f}', triple)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('instance', help='netlist name of the flop')
    parser.add_argument('delay', type=float, help='added delay in ns')
    parser.add_argument('--pin', default='CLK')
    args = parser.parse_args()

    # Wire into the pin, e.g. (INTERCONNECT clock_leaf12.X u_core\.x\$_DFF_P_.CLK (0.0028::0.0030) ...)
    target_pin = f'{sdf_name(args.instance)}.{args.pin}'
    wire = re.compile(r'^(\s*\(INTERCONNECT \S+ )(\S+)( .*)$')

    moved = 0
    with open(args.source) as source, open(args.target, 'w') as target:
        for line in source:
            match = wire.match(line)
            if match and match.group(2) == target_pin:
                triples = re.sub(r'\([^()]*\)', lambda t: later(t.group(0), args.delay), match.group(3))
                line = f'{match.group(1)}{match.group(2)}{triples}\n'
                print(f'sdf_move_clock: {line.strip()}')
                moved += 1
            target.write(line)

    if moved != 1:
        print(f'sdf_move_clock: {moved} wires into {target_pin}, expected one', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
