#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_gate_share.py    Share of flops behind clock gates
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

from netlist import ParseError, read_lef_pins, read_verilog

FLOP_CELL   = re.compile(r"^sg13g2_s?df")
LATCH_CELL  = re.compile(r"^sg13g2_dl[lh]")
GATE_CELL   = re.compile(r"^sg13g2_slgcp_")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE_CELL    = re.compile(r"^sg13g2_tie(lo|hi)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-share", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = read_lef_pins(args.lef)
        netlist = read_verilog(args.netlist)
    except (OSError, ParseError) as error:
        print(f"clock gates: {error}", file=sys.stderr)
        return 1

    # Driver of every net
    def resolve(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    drivers = {}
    problems = []
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in cells:
            problems.append(f"cell {cell} of {instance} is in no LEF")
            continue
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                if net is None or cells[cell].get(name) != "OUTPUT":
                    continue
                net = resolve(net)
                if net in drivers:
                    problems.append(f"net {net} has two drivers")
                drivers[net] = (instance, cell)
    for port in netlist.inputs:
        drivers[port] = ("port", port)

    def single_net(instance, pin):
        nets = netlist.instances[instance][1].get(pin)
        if not nets or len(nets) != 1 or nets[0] is None:
            return None
        return resolve(nets[0])

    # Each flop's clock, back through buffers and gates to its root
    levels = Counter()
    roots = Counter()
    flops = latches = constant = 0
    for instance, (cell, pins) in netlist.instances.items():
        if LATCH_CELL.match(cell):
            latches += 1
        if not FLOP_CELL.match(cell):
            continue
        flops += 1
        net = single_net(instance, "CLK")
        gates = 0
        root = None
        for _ in range(64):
            if net is None or net not in drivers:
                problems.append(f"clock of {instance} has no driver (net {net})")
                break
            source, source_cell = drivers[net]
            if source == "port":
                root = f"port {source_cell}"
                break
            # A flop whose clock is tied (a spare) is no clocked register.
            if TIE_CELL.match(source_cell):
                constant += 1
                break
            if GATE_CELL.match(source_cell):
                gates += 1
                net = single_net(source, "CLK")
            elif BUFFER_CELL.match(source_cell):
                net = single_net(source, "A")
            else:
                root = f"{source_cell} {source}"
                break
        else:
            problems.append(f"clock of {instance} is deeper than 64 cells")
        if root is not None:
            levels[gates] += 1
            roots[root] += 1

    gated = sum(count for depth, count in levels.items() if depth > 0)
    clocked = flops - constant
    share = gated / clocked if clocked else 0.0
    if clocked == 0:
        problems.append("no flops in the netlist")

    lines = [f"netlist      {args.netlist}",
             f"flops        {flops}",
             f"latches      {latches}",
             f"tied clock   {constant}",
             f"gated        {gated}",
             f"share        {100.0 * share:.2f} %  (limit {100.0 * args.min_share:.0f} %)",
             "",
             "gates between flop and root"]
    lines += [f"  {depth:<3d} {count:7d}" for depth, count in sorted(levels.items())]
    lines += ["", "clock roots"]
    lines += [f"  {count:7d}  {root}" for root, count in roots.most_common()]
    lines += [f"problem: {problem}" for problem in problems[:20]]
    if share < args.min_share:
        lines.append(f"FAIL: {100.0 * share:.2f} % of flops behind clock gates")
    elif problems:
        lines.append(f"FAIL: {len(problems)} clock nets could not be traced")
    else:
        lines.append("PASS")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if lines[-1] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
