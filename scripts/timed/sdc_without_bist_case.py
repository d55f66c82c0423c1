#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sdc_without_bist_case.py    Mode file without the BIST enable case
# ------------------------------------------------------------------------------
"""Copy a mode file without its case analysis on the BIST enable register.

Every other line is copied unchanged, comments included, so the copy sources
the same neighbouring files. The script fails unless it removes exactly the
expected number of lines, and on a removed line that continues on the next.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source', help='mode file, such as func.sdc')
    parser.add_argument('target', help='copy to write')
    parser.add_argument('--register', default='u_core.u_mbist.bist_enable',
                        help='instance name of the BIST enable register')
    parser.add_argument('--count', type=int, default=1, help='lines to remove')
    args = parser.parse_args()

    case = re.compile(r'^\s*set_case_analysis\s.*' + re.escape(args.register) + r'(?![\w.])')
    with open(args.source) as stream:
        lines = stream.readlines()

    kept = []
    removed = []
    for number, line in enumerate(lines, 1):
        if case.match(line):
            removed.append(number)
            if line.rstrip('\n').endswith('\\'):
                print(f'{args.source}:{number}: the case analysis continues on the next line', file=sys.stderr)
                return 1
        else:
            kept.append(line)

    if len(removed) != args.count:
        print(f'{args.source}: {len(removed)} case analysis lines on {args.register}, expected {args.count}',
              file=sys.stderr)
        return 1

    with open(args.target, 'w') as stream:
        stream.writelines(kept)
    print(f'{args.target}: {args.source} without line {", ".join(map(str, removed))}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
