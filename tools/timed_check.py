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

Every row of the check report (-tchk_report) from --from-ns on must name a
register of the listed set: the first stages of the synchronizers that
scripts/timed/listed.tcl finds by their crossing, and, where the listed file
has them, the registers that the clear query finds held cleared by their own
reset (held) and the FIFO words and pipeline data without a reset (data).
A held or data entry admits only the check kind that it names. The count of
each listed entry and check is printed, with a total for each class. A setup
check at an endpoint of an open finding that the same script finds by query
(TS-1, TS-2 of the design review), or a check of the named kind at an endpoint
of a class that the clear query reports as missing (its miss lines), is
counted apart and leaves the run OPEN: it does not pass, and any further row
still fails it. Any other row, an unread line or a missing file fails the run.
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


# Check kinds of the listed file against the names in the check report
CHECK_NAMES = {
    'setup': ('$setup', '$setuphold'),
    'hold': ('$hold', '$setuphold'),
    'recovery': ('$recovery', '$recrem'),
    'removal': ('$removal', '$recrem'),
}
CLASS_ORDER = ('first_stage', 'held', 'data')


def check_names(path, number, word):
    if word not in CHECK_NAMES:
        sys.exit(f'timed: {path} line {number}: unknown check kind {word}')
    return CHECK_NAMES[word]


def instance_of(endpoint):
    return endpoint.rsplit('/', 1)[0]


def read_listed(path):
    """Listed entries by instance, as (class, check names or None for any)
    pairs, the open findings by instance, and the missing endpoints of the
    clear query by instance, as (class, check names) pairs."""
    listed = collections.defaultdict(list)
    misses = {}
    missing = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == 'listed':
            listed[words[1]].append(('first_stage', None))
        elif words[0] in ('held', 'data'):
            if len(words) != 5:
                sys.exit(f'timed: {path} line {number}: expected {words[0]} instance domain source check')
            listed[words[1]].append((words[0], check_names(path, number, words[4])))
        elif words[0] == 'miss' and words[1].startswith('TS-'):
            misses[words[2]] = words[1]
        elif words[0] == 'miss':
            if len(words) < 5:
                sys.exit(f'timed: {path} line {number}: expected miss class endpoint domain check')
            missing[instance_of(words[2])].append((words[1], check_names(path, number, words[4])))
    if not any(kind == 'first_stage' for entries in listed.values() for kind, _ in entries):
        sys.exit(f'timed: {path} lists no register')
    return listed, misses, missing


def match_entry(entries, check):
    for kind, names in entries:
        if names is None or check in names:
            return kind
    return None


# ==============================================================================
# Cases
# ==============================================================================

CASE_SDF = """(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "chip")
 (DIVIDER .)
 (TIMESCALE 1ns)
 (CELL
  (CELLTYPE "chip")
  (INSTANCE)
  (DELAY
   (ABSOLUTE
    (INTERCONNECT in u_bond_in.pad (0.1::0.1) (0.1::0.1))
    (INTERCONNECT in u_pad_in.pad (0.1::0.1) (0.1::0.1))
    (INTERCONNECT u_pad_out.pad out (0.0000::0.0000))
    (INTERCONNECT u_pad_in.p2c u_core\\.sync\\.stage1\\$_DFF_P_.D (0.01::0.01) (0.01::0.01))
   )
  )
 )
 (CELL
  (CELLTYPE "sg13g2_sdfrbpq_1")
  (INSTANCE u_core\\.sync\\.stage1\\$_DFF_P_)
  (DELAY
   (ABSOLUTE
    (IOPATH CLK Q (0.2::0.2) (0.2::0.2))
    (IOPATH RESET_B Q () (0.1::0.1))
   )
  )
  (TIMINGCHECK
    (SETUP (posedge D) (posedge CLK) (0.1::0.1))
    (HOLD (posedge D) (posedge CLK) (0.1::0.1))
  )
 )
)
"""
CASE_NETLIST = "module chip;\n  bondpad_70x70 u_bond_in (.pad(in));\nendmodule\n"
CASE_LISTED = ("listed u_core.sync.stage1$_DFF_P_ D core_clk from port in\n"
               "miss TS-1 u_core.other$_DFF_P_ u_core.other$_DFF_P_/D slack -1.000 from u_core.reset$_DFF_P_/Q\n"
               "held u_core.state$_DFF_PN0_ core_clk u_core.reset$_DFF_P_ setup\n"
               "data u_core.fifo.word[0]$_DFFE_PP_ core_clk u_core.fifo.word setup\n"
               "data u_core.fifo.word[0]$_DFFE_PP_ core_clk u_core.fifo.word hold\n"
               "miss sram_pin u_core.u_macro/A_MEN core_clk setup slack -0.500 from u_core.reset$_DFF_P_/Q\n")
CASE_SUMMARY = ("[sdf] {sdf} (Max, scope tb.dut): cells 2/2 matched (0 not found, 0 CELLTYPE mismatch); "
                "IOPATH 2 (2 applied); INTERCONNECT/PORT 4 ({applied} applied, 1 unresolved); "
                "TIMINGCHECK 2 ({checks} applied); empty selected delval components 1; negative delays clamped 0; "
                "skipped constructs 0; parse errors 0; NTC (31.9) 0 delayed nets shifted on 0 instances "
                "(max 0 ticks), 0 check offsets (0 looser than their own limit from sharing), 0 infeasible\n")
CASE_ROW = "{t}\ttb.dut.{instance}\tsg13g2_sdfrbpq_1\t{check}\t{t}\t{t}\t100\t5\n"


def run_cases(folder):
    import os
    import subprocess
    os.makedirs(folder, exist_ok=True)
    sdf = os.path.join(folder, 'case.sdf')
    netlist = os.path.join(folder, 'case.v')
    listed = os.path.join(folder, 'listed.txt')
    open(sdf, 'w').write(CASE_SDF)
    open(netlist, 'w').write(CASE_NETLIST)
    open(listed, 'w').write(CASE_LISTED)
    header = '\t'.join(HEADER) + '\n'
    listed_row = CASE_ROW.format(t=5000, instance='u_core\\.sync\\.stage1\\$_DFF_P_', check='$setup')
    miss_row = CASE_ROW.format(t=6000, instance='u_core.other$_DFF_P_', check='$setup')
    other_row = CASE_ROW.format(t=7000, instance='u_core.data$_DFF_P_', check='$setup')
    held_row = CASE_ROW.format(t=8000, instance='u_core.state$_DFF_PN0_', check='$setup')
    held_hold_row = CASE_ROW.format(t=8000, instance='u_core.state$_DFF_PN0_', check='$hold')
    data_row = CASE_ROW.format(t=9000, instance='u_core.fifo.word[0]$_DFFE_PP_', check='$hold')
    sram_row = CASE_ROW.format(t=9500, instance='u_core.u_macro', check='$setup')
    sram_hold_row = CASE_ROW.format(t=9500, instance='u_core.u_macro', check='$hold')
    cases = [
        # name, applied wires, applied checks, not-applied warning, report rows, check count, verdict,
        # line that the judge must print
        ('good', 2, 2, 1, [listed_row], 1, 'PASS', 'class first_stage: 1 listed, 1 fired, 1 checks'),
        ('open', 2, 2, 1, [listed_row, miss_row], 2, 'OPEN', None),
        ('unlisted', 2, 2, 1, [listed_row, other_row], 2, 'FAIL', None),
        ('unapplied_check', 2, 1, 2, [], 0, 'FAIL', None),
        ('unapplied_wire', 1, 2, 2, [], 0, 'FAIL', None),
        ('count', 2, 2, 1, [listed_row], 3, 'FAIL', None),
        ('no_summary', None, 2, 1, [], 0, 'FAIL', None),
        ('held', 2, 2, 1, [listed_row, held_row], 2, 'PASS', 'class held: 1 listed, 1 fired, 1 checks'),
        ('data', 2, 2, 1, [data_row, data_row], 2, 'PASS', 'class data: 1 listed, 1 fired, 2 checks'),
        ('held_kind', 2, 2, 1, [held_hold_row], 1, 'FAIL', None),
        ('missing_class', 2, 2, 1, [listed_row, sram_row], 2, 'OPEN', 'open sram_pin u_core.u_macro $setup'),
        ('missing_kind', 2, 2, 1, [sram_hold_row], 1, 'FAIL', None),
    ]
    failed = 0
    for name, applied, checks, warned, rows, count, expected, wanted in cases:
        log = os.path.join(folder, f'{name}.log')
        report = os.path.join(folder, f'{name}.tsv')
        with open(log, 'w') as out:
            out.write(f'poppy: warning: {sdf}: {warned} entries were not applied\n')
            if applied is not None:
                out.write(CASE_SUMMARY.format(sdf=sdf, applied=applied, checks=checks))
            out.write(f'[tchk] timing checks (report-only, unit 1ps): {count} violation(s) on {count} instance(s)\n')
        open(report, 'w').write(header + ''.join(rows))
        result = subprocess.run([sys.executable, __file__, '--name', name, '--log', log, '--report', report,
                                 '--sdf', sdf, '--netlist', netlist, '--listed', listed, '--scope', 'tb.dut'],
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        verdict = lines[-1].split()[-1] if lines else 'none'
        good = verdict == expected and (result.returncode == 0) == (expected != 'FAIL')
        keys = (wanted or 'summaries', 'expected', 'fired at', 'violations in the log', ': open ', 'TIMED ')
        reason = next((line for key in keys for line in lines if key in line), '')
        if wanted and wanted not in reason:
            good = False
            reason = f'no line with "{wanted}"'
        failed += not good
        print(f'case {name}: {"PASS" if good else "FAIL"} (verdict {verdict}, expected {expected}; {reason})')
    print('TIMED CHECK CASES PASS' if not failed else 'TIMED CHECK CASES FAIL')
    return failed == 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == '--cases':
        sys.exit(0 if run_cases(sys.argv[2]) else 1)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--name', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--listed', required=True)
    parser.add_argument('--scope', required=True)
    parser.add_argument('--from-ns', type=float, default=0.0)
    args = parser.parse_args()

    errors = []
    bond_pads = read_bond_pads(args.netlist)
    sdf = read_sdf(args.sdf, bond_pads)
    listed, misses, missing = read_listed(args.listed)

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
    missed = collections.Counter()
    rows = 0
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        lines = []
        errors.append(f'check report: {error}')
    if not lines or lines[0].split('\t') != HEADER:
        errors.append(f'check report {args.report} has no header')
    prefix = args.scope + '.'
    early = 0
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != len(HEADER) or not fields[0].isdigit():
            errors.append(f'unread check report line: {line}')
            continue
        rows += 1
        if int(fields[0]) < args.from_ns * 1000:
            early += 1
            continue
        instance = plain(fields[1])
        if instance.startswith(prefix):
            instance = instance[len(prefix):]
        kind = match_entry(listed.get(instance, ()), fields[3])
        open_class = match_entry(missing.get(instance, ()), fields[3])
        if kind is not None:
            fired[(instance, kind, fields[3])] += 1
        elif instance in misses and fields[3] == '$setup':
            missed[(misses[instance], instance, fields[3])] += 1
        elif open_class is not None:
            missed[(open_class, instance, fields[3])] += 1
        else:
            errors.append(f'{fields[3]} fired at {instance} ({fields[2]}) at {fields[0]} ps, short by {fields[7]}')
    if checks_line is None:
        errors.append('no check summary in the log')
    elif checks_line != rows:
        errors.append(f'{checks_line} violations in the log, {rows} rows in the report')
    for (instance, kind, check), count in sorted(fired.items()):
        print(f'timed {args.name}: listed {instance} {kind} {check} fired {count} times')

    # Totals by class
    entries = collections.Counter(kind for kinds in listed.values() for kind in set(k for k, _ in kinds))
    for kind in CLASS_ORDER:
        if entries[kind] == 0:
            continue
        firings = sum(count for (_, entry_kind, _), count in fired.items() if entry_kind == kind)
        hit = len(set(instance for (instance, entry_kind, _) in fired if entry_kind == kind))
        print(f'timed {args.name}: class {kind}: {entries[kind]} listed, {hit} fired, {firings} checks')
    if args.from_ns > 0:
        print(f'timed {args.name}: {early} checks fired before {args.from_ns:g} ns, the first fall of the reset pins, '
              'and are not judged')
    if entries['held'] + entries['data'] == 0:
        print(f'timed {args.name}: {rows} checks fired, {sum(fired.values())} at listed synchronizer stages')
    else:
        print(f'timed {args.name}: {rows} checks fired, {sum(fired.values())} at listed entries')

    for (finding, instance, check), count in sorted(missed.items()):
        print(f'timed {args.name}: open {finding} {instance} {check} fired {count} times')
    if missed:
        names = sorted(set(key[0] for key in missed))
        label = 'open findings' if all(name.startswith('TS-') for name in names) else 'open findings and classes'
        print(f'timed {args.name}: {sum(missed.values())} checks fired at the {label} '
              f'{", ".join(names)}, so the run does not pass')

    for error in errors[:40]:
        print(f'timed {args.name}: {error}')
    if len(errors) > 40:
        print(f'timed {args.name}: {len(errors) - 40} more errors')
    verdict = 'FAIL' if errors else 'OPEN' if missed else 'PASS'
    print(f'TIMED {args.name} {verdict}')
    sys.exit(1 if errors else 0)


if __name__ == '__main__':
    main()
