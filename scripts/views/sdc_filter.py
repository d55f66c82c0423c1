#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sdc_filter.py    Copy of a flat SDC without chosen commands
# ------------------------------------------------------------------------------

import argparse
import sys

INNER_QUERIES = ("get_pins", "get_cells", "get_nets")


def commands(path):
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""
    if pending:
        sys.exit(f"{path}: file ends inside a continued command")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], help="command name to leave out")
    parser.add_argument("--ports-only", action="store_true",
                        help="also leave out commands that name pins, cells or nets inside the design")
    args = parser.parse_args()

    kept = []
    dropped = {name: 0 for name in args.drop}
    inner = 0
    for command in commands(args.input):
        words = command.split()
        if words and words[0] in dropped:
            dropped[words[0]] += 1
            continue
        if args.ports_only and any(query in command for query in INNER_QUERIES):
            inner += 1
            continue
        kept.append(command)

    # A command named for removal that never occurs means the input is not
    # the file the caller expects.
    missing = [name for name, count in dropped.items() if count == 0]
    if missing:
        sys.exit(f"{args.input}: no {', '.join(missing)} command to leave out")
    if not any(line.startswith("create_clock") for line in kept):
        sys.exit(f"{args.input}: no clock left after filtering")

    with open(args.output, "w") as out:
        out.write("\n".join(kept) + "\n")
    summary = ", ".join(f"{count} {name}" for name, count in dropped.items())
    if args.ports_only:
        summary += f", {inner} on inner objects"
    print(f"{args.output}: {len(kept)} commands kept, left out {summary}")


if __name__ == "__main__":
    main()
