#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# timed_check.py    Annotation and timing checks of one Poppy run
# ------------------------------------------------------------------------------
"""Judge a timed netlist run of Poppy from its log and its check report.

The annotation summary that Poppy prints for -sdf must account for every
entry of the delay file. The only entries allowed to stay unapplied are the
wires that end on a bond pad (bondpad_70x70, whose model has one input that
nothing reads, so a wire ending there has nothing to delay), and the wires from
the output pads to the chip's ports, which Poppy counts as port wires and which
must carry zero delay. Empty delay values are allowed only where the timer
writes them, the rise of a flop's clear-to-output path, which a clear cannot
cause. Negative-limit solutions that Poppy finds infeasible are allowed only as
many as there are SRAMs, and only with no check made looser than its limit.

Every row of the check report (-tchk_report) must name a register of the
listed set, the first stages of the synchronizers that scripts/timed/listed.tcl
finds by their crossing. The count of each listed register and check is
printed. Any other row, an unread line or a missing file fails the run.
"""

import argparse
import collections
import re
import sys

SUMMARY = re.compile(
    r'^\[sdf\] (?P<file>\S+) \((?P<mtm>Min|Typ|Max), scope (?P<scope>\S+)\): '
    r'cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); '
    r'IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); '
    r'INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); '
    r'TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); '
    r'empty selected delval components (?P<empty>\d+); '
    r'negative delays clamped (?P<clamped>\d+); '
    r'skipped constructs (?P<skipped>\d+); '
    r'parse errors (?P<parse_errors>\d+); '
    r'NTC \([^)]*\) \d+ delayed nets shifted on \d+ instances \(max \d+ ticks\), '
    r'\d+ check offsets \((?P<looser>\d+) looser than their own limit from sharing\), '
    r'(?P<infeasible>\d+) infeasible'
    r'(?:; coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated '
    r'\((?P<partial>\d+) partial, (?P<none>\d+) not, (?P<default_rows>\d+) path rows at default\))?\s*$')
NOT_APPLIED = re.compile(r'^poppy: warning: (\S+): (\d+) entries were not applied\s*$')
CHECK_LINE = re.compile(r'^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)\s*$')
WIRE = re.compile(r'^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$')
CELL = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
CHECK_KINDS = ('SETUP', 'HOLD', 'SETUPHOLD', 'RECOVERY', 'REMOVAL', 'RECREM', 'WIDTH', 'PERIOD', 'SKEW', 'NOCHANGE')
HEADER = ['t', 'instance', 'cell', 'check', 't_ref', 't_event', 'limit', 'short_by']


def plain(name):
    return name.replace('\\', '')


def read_sdf(path, bond_pads):
    counts = collections.Counter()
    in_checks = False
    for line in open(path):
        stripped = line.strip()
        match = CELL.match(line)
        if match:
            counts['cells'] += 1
            if match.group(1).startswith('RM_IHPSG13_'):
                counts['srams'] += 1
            in_checks = False
            continue
        if stripped.startswith('(TIMINGCHECK'):
            in_checks = True
            continue
        if stripped.startswith('(DELAY'):
            in_checks = False
        if stripped.startswith('(IOPATH '):
            counts['iopath'] += 1
            empty = stripped.count('()')
            if empty:
                if not stripped.startswith('(IOPATH RESET_B Q ()'):
                    sys.exit(f'timed: empty delay outside a clear path: {stripped}')
                counts['empty'] += empty
            continue
        match = WIRE.match(line)
        if match:
            counts['wires'] += 1
            source, sink, values = match.groups()
            if '()' in values:
                sys.exit(f'timed: empty wire delay: {stripped}')
            if plain(sink).rsplit('.', 1)[0] in bond_pads:
                counts['bond_pad_wires'] += 1
            elif '.' not in sink:
                numbers = [float(x) for x in re.findall(r'-?\d+\.\d+', values)]
                if any(abs(x) > 0 for x in numbers):
                    sys.exit(f'timed: port wire with a delay: {stripped}')
                counts['port_wires'] += 1
            continue
        if in_checks and stripped.startswith('(') and stripped[1:].split(' ', 1)[0] in CHECK_KINDS:
            counts['checks'] += 1
    return counts


def read_bond_pads(netlist):
    pads = set()
    for line in open(netlist):
        match = re.match(r'^\s*bondpad_70x70\s+(\S+)\s*\(', line)
        if match:
            pads.add(plain(match.group(1)))
    if not pads:
        sys.exit(f'timed: no bond pad in {netlist}')
    return pads


def read_listed(path):
    listed = set()
    for line in open(path):
        words = line.split()
        if words and words[0] == 'listed':
            listed.add(words[1])
    if not listed:
        sys.exit(f'timed: {path} lists no register')
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--name', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--listed', required=True)
    parser.add_argument('--scope', required=True)
    args = parser.parse_args()

    errors = []
    bond_pads = read_bond_pads(args.netlist)
    sdf = read_sdf(args.sdf, bond_pads)
    listed = read_listed(args.listed)

    # Annotation
    summaries = []
    not_applied = None
    checks_line = None
    for line in open(args.log):
        if line.startswith('[sdf] '):
            match = SUMMARY.match(line)
            if not match:
                errors.append(f'unread annotation summary: {line.strip()}')
            else:
                summaries.append(match.groupdict())
        match = NOT_APPLIED.match(line)
        if match:
            not_applied = int(match.group(2))
        if line.startswith('[tchk] '):
            match = CHECK_LINE.match(line)
            if not match:
                errors.append(f'unread check summary: {line.strip()}')
            checks_line = int(match.group(1)) if match else None
    if len(summaries) != 1:
        errors.append(f'{len(summaries)} annotation summaries in {args.log}, expected 1')
    else:
        s = {k: (int(v) if v is not None and v.isdigit() else v) for k, v in summaries[0].items()}
        if s['scope'] != args.scope:
            errors.append(f"annotated scope {s['scope']}, expected {args.scope}")
        expected = {
            'cells': sdf['cells'], 'matched': sdf['cells'], 'not_found': 0, 'mismatch': 0,
            'iopath': sdf['iopath'], 'iopath_applied': sdf['iopath'],
            'wires': sdf['wires'], 'unresolved': sdf['bond_pad_wires'],
            'wires_applied': sdf['wires'] - sdf['bond_pad_wires'] - sdf['port_wires'],
            'checks': sdf['checks'], 'checks_applied': sdf['checks'],
            'empty': sdf['empty'], 'clamped': 0, 'skipped': 0, 'parse_errors': 0, 'looser': 0,
        }
        for key, value in expected.items():
            if s[key] != value:
                errors.append(f'annotation {key} {s[key]}, expected {value}')
        if s['infeasible'] not in (0, sdf['srams']):
            errors.append(f"{s['infeasible']} infeasible negative-limit solutions, expected 0 or {sdf['srams']}")
        if s['partial'] is not None and (s['partial'] != 0 or s['none'] != 0 or s['default_rows'] != 0):
            errors.append(f"{s['partial']} instances partly and {s['none']} not annotated, "
                          f"{s['default_rows']} path rows at the model's default")
        if (not_applied or 0) != sdf['bond_pad_wires']:
            errors.append(f'{not_applied} entries not applied, expected the {sdf["bond_pad_wires"]} bond pad wires')
        print(f"timed {args.name}: {s['matched']} of {sdf['cells']} cells, {s['iopath_applied']} of {sdf['iopath']} paths, "
              f"{s['wires_applied']} of {sdf['wires']} wires ({sdf['bond_pad_wires']} to bond pads, "
              f"{sdf['port_wires']} of zero delay to ports), {s['checks_applied']} of {sdf['checks']} checks applied, "
              f"{s['infeasible']} infeasible negative-limit solutions")

    # Timing checks
    fired = collections.Counter()
    rows = 0
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        lines = []
        errors.append(f'check report: {error}')
    if not lines or lines[0].split('\t') != HEADER:
        errors.append(f'check report {args.report} has no header')
    prefix = args.scope + '.'
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != len(HEADER):
            errors.append(f'unread check report line: {line}')
            continue
        rows += 1
        instance = plain(fields[1])
        if instance.startswith(prefix):
            instance = instance[len(prefix):]
        if instance in listed:
            fired[(instance, fields[3])] += 1
        else:
            errors.append(f'{fields[3]} fired at {instance} ({fields[2]}) at {fields[0]} ps, short by {fields[7]}')
    if checks_line is None:
        errors.append('no check summary in the log')
    elif checks_line != rows:
        errors.append(f'{checks_line} violations in the log, {rows} rows in the report')
    for (instance, check), count in sorted(fired.items()):
        print(f'timed {args.name}: listed {instance} {check} fired {count} times')
    print(f'timed {args.name}: {rows} checks fired, {sum(fired.values())} at listed synchronizer stages')

    for error in errors[:40]:
        print(f'timed {args.name}: {error}')
    if len(errors) > 40:
        print(f'timed {args.name}: {len(errors) - 40} more errors')
    verdict = 'PASS' if not errors else 'FAIL'
    print(f'TIMED {args.name} {verdict}')
    sys.exit(0 if not errors else 1)


if __name__ == '__main__':
    main()
