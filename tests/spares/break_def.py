#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_def.py    Faulty copies of a placed DEF for the spare check
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", choices=["group", "output", "clock", "unhooked"], required=True)
    parser.add_argument("--group", default="00")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    group = f"spare_{args.group}_"
    if args.fault == "group":
        # Every component of the group goes, and the count in the header with it.
        lines = [line for line in text.splitlines(keepends=True) if not line.lstrip().startswith(f"- {group}")]
        removed = len(text.splitlines()) - len(lines)
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;", "".join(lines),
                      flags=re.M)
    elif args.fault == "output":
        # The NAND output joins the first net of the design's own logic.
        start = text.index("\nNETS ")
        text = text[:start] + re.sub(r"^(\s*- _\S+ )", rf"\1( {group}nand_0 Y ) ", text[start:], count=1,
                                     flags=re.M)
    elif args.fault == "unhooked":
        # The used mux of the group loses its output connection.
        text, count = re.subn(rf"\( {group}mux_0 X \) ", "", text)
        if count != 1:
            print(f"break_def: {group}mux_0 X is on {count} nets", file=sys.stderr)
            return 1
    else:
        # The flop clock leaves its tie for the net of the core clock pad.
        text, count = re.subn(rf"\( {group}flop_0 CLK \) ", "", text)
        text, count = re.subn(r"^(\s*- \S+ \( u_pad_core_clk p2c \) )", rf"\1( {group}flop_0 CLK ) ", text,
                              count=1, flags=re.M)
        if count == 0:
            print("break_def: no net on u_pad_core_clk p2c", file=sys.stderr)
            return 1
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
