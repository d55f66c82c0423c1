#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# open_input_pads.py    Input pads of held ports written as wires
# ------------------------------------------------------------------------------

import argparse
import re
import sys

PAD_CELL = "sg13g2_IOPadIn"


def connection(body, pin):
    match = re.search(r"\.%s\s*\(\s*(.*?)\s*\)\s*(,|$)" % pin, body, re.S)
    if not match:
        raise ValueError(f"no pin {pin}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance = re.compile(r"^\s*%s\s+(\S+)\s*\((.*?)\);" % PAD_CELL, re.M | re.S)

    found = {port: 0 for port in args.ports}

    def replace(match):
        body = match.group(2)
        port = connection(body, "pad")
        if port not in found:
            return match.group(0)
        found[port] += 1
        return f"  assign {connection(body, 'p2c')} = {port};"

    text = instance.sub(replace, text)
    missing = [port for port, count in found.items() if count != 1]
    if missing:
        print(f"{args.netlist}: no single {PAD_CELL} on {' '.join(missing)}", file=sys.stderr)
        return 1
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
