#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_splice.py    Routed nets of the change into the layout
# ------------------------------------------------------------------------------

import argparse
import sys


def net_entries(lines):
    """Index of each net's first and last line in the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            start = number
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside:
        raise SystemExit("no NETS section")
    return entries


def connections(lines, span):
    text = " ".join(line.strip() for line in lines[span[0]:span[1] + 1])
    return text.split("+")[0].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which only the changed nets are routed")
    parser.add_argument("--nets", required=True, help="names of the nets that the change touched")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    edit = open(args.edit).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    edit_nets = net_entries(edit)
    routed_nets = net_entries(routed)
    touched = set(open(args.nets).read().split())

    # Every touched net must come back routed, and every routed one must be
    # a net of the layout with the same pins.
    taken = {}
    for name, span in routed_nets.items():
        if not any("+ ROUTED" in line for line in routed[span[0]:span[1] + 1]):
            continue
        if name not in edit_nets:
            sys.exit(f"routed net {name} is not in the layout")
        if connections(routed, span) != connections(edit, edit_nets[name]):
            sys.exit(f"routed net {name} has other pins than in the layout")
        taken[name] = span
    missing = sorted(touched - set(taken))
    if missing:
        sys.exit(f"{len(missing)} changed nets came back unrouted: {' '.join(missing[:10])}")

    replaced = {edit_nets[name][0]: (edit_nets[name][1], span) for name, span in taken.items()}
    output = []
    number = 0
    while number < len(edit):
        if number in replaced:
            last, span = replaced[number]
            output.extend(routed[span[0]:span[1] + 1])
            number = last + 1
        else:
            output.append(edit[number])
            number += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    others = sorted(set(taken) - touched)
    print(f"spliced {len(taken)} routed nets, {len(touched)} changed and {len(others)} others: {' '.join(others)}")


if __name__ == "__main__":
    main()
