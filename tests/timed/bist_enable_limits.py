#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bist_enable_limits.py    A_BIST_EN limits per macro from a delay file
# ------------------------------------------------------------------------------
"""Print the A_BIST_EN setup and hold limits of every macro as plusargs.

The kit's SRAM views give A_BIST_EN no check, so each macro's largest setup
and hold of its A_MEN and A_BIST_MEN pins stand in for it. The values are
taken from the column of the delay file that the simulation uses.
"""

import argparse
import re
import sys

# ==============================================================================
# Macros, in the order of BIST_RESULT0 to BIST_RESULT7
# ==============================================================================

MACROS = {
    'u_channel_a.g_bank[0].g_coef':  'coef0',
    'u_channel_a.g_bank[1].g_coef':  'coef1',
    'u_channel_b.g_bank[0].g_coef':  'coef2',
    'u_channel_b.g_bank[1].g_coef':  'coef3',
    'u_channel_c.g_bank[0].g_param': 'param0',
    'u_channel_c.g_bank[1].g_param': 'param1',
    'u_channel_c.g_bank[2].g_param': 'param2',
    'u_channel_c.g_bank[3].g_param': 'param3',
}

CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r'^\s*\(INSTANCE (\S*)\)')
CHECK = re.compile(r'^\s*\((SETUP|HOLD) (?:\(COND \S+ )?\((?:posedge|negedge) (A_MEN|A_BIST_MEN)\)\)? '
                   r'.*\(([-\d.]*):([-\d.]*):([-\d.]*)\)\)\s*$')


def macro_name(instance):
    plain = instance.replace('\\', '')
    for path, name in MACROS.items():
        if path in plain:
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('sdf')
    parser.add_argument('column', choices=['min', 'typ', 'max'])
    args = parser.parse_args()
    index = {'min': 2, 'typ': 3, 'max': 4}[args.column]

    limits = {}
    name = None
    in_sram = False
    with open(args.sdf) as sdf:
        for line in sdf:
            match = CELLTYPE.match(line)
            if match:
                in_sram = match.group(1).startswith('RM_IHPSG13_')
                name = None
                continue
            if not in_sram:
                continue
            match = INSTANCE.match(line)
            if match:
                name = macro_name(match.group(1))
                if name is None:
                    sys.exit(f'bist_enable_limits: unknown SRAM instance {match.group(1)}')
                limits.setdefault(name, {'setup': [], 'hold': []})
                continue
            match = CHECK.match(line)
            if match and name is not None:
                text = match.group(index + 1)
                if text == '':
                    sys.exit(f'bist_enable_limits: {name} has no {args.column} value in: {line.strip()}')
                limits[name][match.group(1).lower()].append(float(text))

    # Every macro needs both limits
    missing = [n for n in MACROS.values()
               if n not in limits or not limits[n]['setup'] or not limits[n]['hold']]
    if missing:
        sys.exit('bist_enable_limits: no A_MEN or A_BIST_MEN checks for ' + ', '.join(missing))

    words = []
    for name in MACROS.values():
        words.append(f'+setup_{name}={max(limits[name]["setup"]):.4f}')
        words.append(f'+hold_{name}={max(limits[name]["hold"]):.4f}')
    print(' '.join(words))


if __name__ == '__main__':
    main()
