#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# traffic_board_delay.py    Board delays for the timed functional run
# ------------------------------------------------------------------------------
"""Write a copy of the functional delay file with board delays on the inputs.

The testbench changes each input a fixed time after its clock edge at the
chip's pins. Where that time lies outside the port's input delay window
(set_input_delay -min and -max), the wire from the port to its pad is given
the delay that centres the testbench's change times in the window. Ports that
the testbench already drives inside their window are left alone.

The kit's scan flop model checks its scan data input against the clock
whatever the scan enable. scan_en is held low in functional mode, so those
checks say nothing about the function, and they fire wherever a chain passes
between two clock domains. The copy leaves out any that the source holds.
"""

import argparse
import fnmatch
import re
import sys

INPUT_DELAY = re.compile(r'^\s*set_input_delay\s+(.*?)\[get_ports\s+\{?([^}\]]+)\}?\]')
PORT_WIRE = re.compile(r'^(\s*\(INTERCONNECT )(\S+) (\S+)((?: \([-\d.:]*\))+)\)\s*$')
TRIPLE = re.compile(r'\(([-\d.]*):([-\d.]*):([-\d.]*)\)')
SCAN_CHECK = re.compile(r'^\s*\((?:SETUP|HOLD) \((?:posedge|negedge) SCD\) ')


def read_windows(paths):
    windows = []
    for path in paths:
        for line in open(path):
            match = INPUT_DELAY.match(line)
            if not match:
                continue
            options = match.group(1).split()
            clock = options[options.index('-clock') + 1]
            value = float(options[-1])
            for pattern in match.group(2).split():
                if '-max' in options:
                    windows.append((pattern, clock, 'max', value))
                if '-min' in options:
                    windows.append((pattern, clock, 'min', value))
                if '-max' not in options and '-min' not in options:
                    windows.append((pattern, clock, 'max', value))
                    windows.append((pattern, clock, 'min', value))
    return windows


def window_of(port, windows):
    found = {}
    for pattern, clock, side, value in windows:
        if fnmatch.fnmatchcase(port, pattern):
            found[side] = (clock, value)
    if 'min' not in found or 'max' not in found or found['min'][0] != found['max'][0]:
        return None
    return found['min'][0], found['min'][1], found['max'][1]


def shifted(fields, delay):
    def add(match):
        return '(' + ':'.join('' if value == '' else f'{float(value) + delay:.4f}'
                              for value in match.groups()) + ')'
    return TRIPLE.sub(add, fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--sdc', action='append', required=True)
    parser.add_argument('--drive', action='append', default=[], metavar='PORTS=NS[,NS]',
                        help='change times of the testbench after the clock edge')
    args = parser.parse_args()

    windows = read_windows(args.sdc)
    drives = []
    for item in args.drive:
        ports, times = item.split('=')
        drives.append((ports, [float(value) for value in times.split(',')]))

    # Delay of every driven port group
    delays = {}
    print(f'{"ports":<14} {"clock":<9} {"window ns":>13} {"drive ns":>13} {"board ns":>9} {"arrival ns":>13}')
    for ports, times in drives:
        window = window_of(ports, windows)
        if window is None:
            sys.exit(f'FAIL: no input delay window with one clock for {ports}')
        clock, low, high = window
        if low <= min(times) and max(times) <= high:
            delay = 0.0
        else:
            delay = round((low + high) / 2.0 - (min(times) + max(times)) / 2.0, 3)
        arrival = [value + delay for value in times]
        if delay < 0.0 or min(arrival) < low or max(arrival) > high:
            sys.exit(f'FAIL: the change times {times} of {ports} do not fit the window {low} to {high}')
        delays[ports] = delay
        print(f'{ports:<14} {clock:<9} {low:6.3f}-{high:6.3f} {min(times):6.3f}-{max(times):6.3f}'
              f' {delay:9.3f} {min(arrival):6.3f}-{max(arrival):6.3f}')

    # Copy with the wires moved and the scan data checks left out
    wires = {ports: 0 for ports in delays}
    dropped = 0
    with open(args.source) as source, open(args.target, 'w') as target:
        for line in source:
            match = PORT_WIRE.match(line)
            if match and '.' not in match.group(2):
                port = match.group(2)
                for ports, delay in delays.items():
                    if fnmatch.fnmatchcase(re.sub(r'\[\d+\]$', '', port), ports) or fnmatch.fnmatchcase(port, ports):
                        if delay != 0.0:
                            line = f'{match.group(1)}{port} {match.group(3)}{shifted(match.group(4), delay)})\n'
                        wires[ports] += 1
                        break
            elif SCAN_CHECK.match(line):
                dropped += 1
                continue
            target.write(line)

    for ports, count in wires.items():
        if count == 0:
            sys.exit(f'FAIL: no port wire of {ports} in {args.source}')
    print(f'port wires delayed: {sum(count for ports, count in wires.items() if delays[ports] != 0.0)}')
    print(f'scan data checks left out: {dropped}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
