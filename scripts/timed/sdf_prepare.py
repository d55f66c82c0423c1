#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sdf_prepare.py    Delay file of the timer, fitted to the kit's SRAM model
# ------------------------------------------------------------------------------
"""Fit the timer's delay file to the SRAM model, and count what was changed.

The timer writes the SRAM checks of the kit's Liberty, which state their
condition on both the data and the clock event, such as
(SETUP (COND A_W_ACCESS (posedge A_DIN[0])) (COND A_W_ACCESS (posedge A_CLK)) ..).
The kit's SRAM model states its conditions on the clock event alone, with its
own names, so no conditioned SRAM check would match. Each such check loses its
two conditions and then applies to the model's check of the same pins and
edges, which keeps the model's own condition.

The kit's Liberty gives A_DOUT arcs from A_CLK alone, while the model also has a
path from A_BIST_CLK, which would stay at the model's 1.0 ns. In this design
both pins of every macro hang on one clock net, which the script checks from
the delay file's wires, so the A_BIST_CLK path takes the A_CLK values.

The kit's scan flop model checks D and SCD on every clock edge, whatever SCE
selects. In modes func and bist the mode's case analysis holds scan_en low, so
SCD is never sampled, and a scan chain joins flops of different clocks. The
delay file of those modes therefore leaves the SCD checks out, and the model's
own zero limits, which never fire, stand in their place.

Anything else is copied unchanged. The script fails on an SRAM cell that it
cannot read, on a macro whose two clock pins have different drivers, and on a
conditioned SRAM check of a form it does not know.
"""

import argparse
import re
import sys

SRAM_PREFIX = '"RM_IHPSG13_'
CHECK = re.compile(r'^(\s*)\((SETUP|HOLD) \(COND (\S+) (\((?:posedge|negedge) [^()]+\))\) '
                   r'\(COND (\S+) (\(posedge A(?:_BIST)?_CLK\))\) (\([^()]*\))\)\s*$')
IOPATH = re.compile(r'^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\]) (.*)\)\s*$')
WIRE = re.compile(r'^\s*\(INTERCONNECT (\S+) (\S+) ')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--mode', required=True, choices=['func', 'bist', 'shift'])
    args = parser.parse_args()
    drop_scan_data = args.mode in ('func', 'bist')

    lines = open(args.source).read().splitlines(keepends=True)

    # Drivers of every macro clock pin, from the top cell's wires
    drivers = {}
    for line in lines:
        match = WIRE.match(line)
        if match and (match.group(2).endswith('.A_CLK') or match.group(2).endswith('.A_BIST_CLK')):
            drivers[match.group(2)] = match.group(1)

    out = []
    in_sram = False
    instance = None
    stripped = added = macros = scan_data = 0
    paths = []
    for line in lines:
        if line.startswith('  (CELLTYPE '):
            in_sram = SRAM_PREFIX in line
            if in_sram:
                macros += 1
        elif line.startswith('  (INSTANCE ') and in_sram:
            instance = line.strip()[len('(INSTANCE '):-1]
        if drop_scan_data and re.match(r'^\s*\((SETUP|HOLD) \((posedge|negedge) SCD\) \(posedge CLK\)', line):
            scan_data += 1
            continue
        if in_sram:
            if '(COND ' in line:
                match = CHECK.match(line)
                if not match:
                    sys.exit(f'sdf_prepare: unknown SRAM check form: {line.strip()}')
                indent, kind, _, data, _, clock, value = match.groups()
                line = f'{indent}({kind} {data} {clock} {value})\n'
                stripped += 1
            match = IOPATH.match(line)
            if match:
                paths.append(match)
            elif paths and line.strip() == ')':
                # end of the ABSOLUTE block: the A_BIST_CLK rows follow the A_CLK rows
                name = instance.replace('\\', '')
                clk = drivers.get(f'{instance}.A_CLK') or drivers.get(f'{name}.A_CLK')
                bist = drivers.get(f'{instance}.A_BIST_CLK') or drivers.get(f'{name}.A_BIST_CLK')
                if clk is None or clk != bist:
                    sys.exit(f'sdf_prepare: {name}: A_CLK from {clk}, A_BIST_CLK from {bist}; '
                             'the A_BIST_CLK path cannot take the A_CLK values')
                for path in paths:
                    indent, pin, values = path.groups()
                    out.append(f'{indent}(IOPATH A_BIST_CLK {pin} {values})\n')
                    added += 1
                paths = []
        out.append(line)

    if drop_scan_data and scan_data == 0:
        sys.exit('sdf_prepare: no scan data check found to leave out')
    if macros == 0 or stripped == 0 or added == 0:
        sys.exit(f'sdf_prepare: {macros} SRAM cells, {stripped} conditioned checks, {added} paths: nothing to fit')
    open(args.target, 'w').writelines(out)
    print(f'sdf_prepare: {macros} SRAM cells, {stripped} conditioned checks without their conditions, '
          f'{added} A_BIST_CLK to A_DOUT paths from the A_CLK values, {scan_data} scan data checks left out '
          f'in mode {args.mode}')


if __name__ == '__main__':
    main()
