#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bist_enable_window.py    A_BIST_EN arrivals against the BIST enable window
# ------------------------------------------------------------------------------

import argparse
import re
import sys


class ParseError(Exception):
    pass


NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def group_body(text, start):
    """Text between the brace at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ParseError("unbalanced braces")


def find_group(text, kind, name):
    match = re.search(rf'\b{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text)
    return group_body(text, match.start()) if match else None


def constraint_limits(paths, cell, pins):
    """Largest setup_rising and hold_rising entry over the given pins of a cell."""
    for path in paths:
        with open(path) as liberty:
            text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
        body = find_group(text, "cell", cell)
        if body is None:
            continue
        limits = {"setup_rising": None, "hold_rising": None}
        for pin in pins:
            pin_body = find_group(body, "pin", pin)
            if pin_body is None:
                raise ParseError(f"pin {pin} of {cell} is not in {path}")
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
                timing_body = group_body(pin_body, timing.start())
                kind = re.search(r'\btiming_type\s*:\s*"?(\w+)"?', timing_body)
                if kind is None or kind.group(1) not in limits:
                    continue
                for values in re.finditer(r"\bvalues\s*\((.*?)\)\s*;", timing_body, flags=re.S):
                    entries = [float(value) for value in re.findall(NUMBER, values.group(1))]
                    if entries:
                        largest = max(entries)
                        current = limits[kind.group(1)]
                        limits[kind.group(1)] = largest if current is None else max(current, largest)
        for kind, value in limits.items():
            if value is None:
                raise ParseError(f"no {kind} table on {' or '.join(pins)} of {cell} in {path}")
        return limits
    raise ParseError(f"cell {cell} is in none of the Liberty files")


def read_clock(path, clock):
    with open(path) as sdc:
        text = sdc.read()
    period = re.search(rf"create_clock -name {clock} -period ({NUMBER})", text)
    setup = re.search(rf"set_clock_uncertainty -setup ({NUMBER}) {clock}\b", text)
    hold = re.search(rf"set_clock_uncertainty -hold ({NUMBER}) {clock}\b", text)
    if not (period and setup and hold):
        raise ParseError(f"period or uncertainty of {clock} is not in {path}")
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1))


def read_arrivals(path):
    rows = []
    ended = False
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if words == ["#", "end"]:
                ended = True
                continue
            if words[0].startswith("#"):
                continue
            if ended or len(words) != 10:
                raise ParseError(f"{path}: unexpected line: {line.rstrip()}")
            rows.append(words)
    if not ended:
        raise ParseError(f"{path} is incomplete")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--sta-log", required=True)
    parser.add_argument("--sdc", required=True, help="constraints as STA wrote them back")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--register", required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--setup-cycles", type=int, required=True)
    parser.add_argument("--hold-cycles", type=int, required=True)
    parser.add_argument("--setup-bound", type=float)
    parser.add_argument("--hold-bound", type=float)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    problems = []
    with open(args.sta_log) as log:
        for line in log:
            if re.match(r"\s*(Error|Warning)", line):
                problems.append(f"STA: {line.strip()}")

    try:
        period, setup_uncertainty, hold_uncertainty = read_clock(args.sdc, args.clock)
        rows = read_arrivals(args.arrivals)
        cells = sorted({row[1] for row in rows})
        limits = {cell: constraint_limits(args.liberty, cell, ("A_MEN", "A_BIST_MEN")) for cell in cells}
    except (OSError, ParseError, ValueError) as error:
        print(f"bist_enable_window: {error}")
        print("BIST ENABLE FAIL")
        return 1
    if not cells:
        problems.append("no SRAM macro in the netlist")

    # One allowance for every macro, the largest of any of them
    setup_allowance = max((limit["setup_rising"] for limit in limits.values()), default=0.0)
    hold_allowance = max((limit["hold_rising"] for limit in limits.values()), default=0.0)
    derived_bound = args.setup_cycles * period - setup_uncertainty - setup_allowance
    setup_bound = derived_bound if args.setup_bound is None else args.setup_bound
    derived_hold_bound = -args.hold_cycles * period + hold_uncertainty + hold_allowance
    hold_bound = derived_hold_bound if args.hold_bound is None else args.hold_bound

    if len({row[0] for row in rows}) != len(rows):
        problems.append("a macro is listed twice")
    if len(rows) != args.macros:
        problems.append(f"{len(rows)} SRAM macros found, expected {args.macros}")

    setup_lines = []
    hold_lines = []
    worst = {"setup": None, "hold": None}
    width = max([len(row[0]) for row in rows] + [len("instance")])
    for instance, cell, start, *numbers, clocks in rows:
        if start == "-" or "-" in numbers:
            problems.append(f"{instance}: no timed path to A_BIST_EN or no clock at A_CLK")
            continue
        if not start.startswith(args.register):
            problems.append(f"{instance}: A_BIST_EN is driven from {start}, not from {args.register}")
        if args.clock not in clocks.split(","):
            problems.append(f"{instance}: A_CLK carries {clocks}, not {args.clock}")
        try:
            late_rise, late_fall, early_rise, early_fall, clock_early, clock_late = map(float, numbers)
        except ValueError:
            problems.append(f"{instance}: unreadable numbers {' '.join(numbers)}")
            continue
        if max(abs(value) for value in (late_rise, late_fall, early_rise, early_fall, clock_early, clock_late)) > 1e3:
            problems.append(f"{instance}: arrival out of range, the path or clock is not timed")
            continue

        # Late data against the early clock and the reverse, with no credit for
        # the clock path that the register and the macro share.
        setup_difference = max(late_rise, late_fall) - clock_early
        setup_margin = setup_bound - setup_difference
        hold_difference = min(early_rise, early_fall) - clock_late
        hold_margin = hold_difference - hold_bound
        setup_lines.append(f"{instance:<{width}}  {late_rise:7.3f}  {late_fall:7.3f}  {clock_early:7.3f}"
                           f"  {setup_difference:10.3f}  {setup_bound:7.3f}  {setup_margin:7.3f}")
        hold_lines.append(f"{instance:<{width}}  {early_rise:7.3f}  {early_fall:7.3f}  {clock_late:7.3f}"
                          f"  {hold_difference:10.3f}  {hold_bound:7.3f}  {hold_margin:7.3f}")
        for side, margin in (("setup", setup_margin), ("hold", hold_margin)):
            if worst[side] is None or margin < worst[side][0]:
                worst[side] = (margin, instance)
        if setup_margin < 0:
            problems.append(f"{instance}: A_BIST_EN settles {-setup_margin:.3f} ns after the setup bound")
        if hold_margin < 0:
            problems.append(f"{instance}: A_BIST_EN changes {-hold_margin:.3f} ns before the hold bound")

    cell_names = ", ".join(cells)
    header = f"{'instance':<{width}}  {'rise':>7}  {'fall':>7}  {'A_CLK':>7}  {'difference':>10}  {'bound':>7}  {'margin':>7}"
    setup_note = "given" if args.setup_bound is not None else "derived"
    hold_note = "given" if args.hold_bound is not None else "derived"
    lines = [f"corner             {args.corner}",
             f"clock              {args.clock}",
             f"period             {period:7.3f} ns",
             f"setup uncertainty  {setup_uncertainty:7.3f} ns",
             f"hold uncertainty   {hold_uncertainty:7.3f} ns",
             f"setup allowance    {setup_allowance:7.3f} ns  largest A_MEN or A_BIST_MEN setup of {cell_names}",
             f"hold allowance     {hold_allowance:7.3f} ns  largest A_MEN or A_BIST_MEN hold of {cell_names}",
             f"setup bound        {setup_bound:7.3f} ns  {setup_note}, "
             f"{args.setup_cycles} periods less uncertainty and allowance give {derived_bound:.3f} ns",
             f"hold bound         {hold_bound:7.3f} ns  {hold_note}, "
             f"{args.hold_cycles} period before the launching edge, plus uncertainty and allowance, "
             f"gives {derived_hold_bound:.3f} ns",
             "",
             "Setup side: latest A_BIST_EN arrival less the earliest A_CLK arrival (ns)",
             header] + setup_lines + [
             "",
             "Hold side: earliest A_BIST_EN arrival less the latest A_CLK arrival (ns)",
             header] + hold_lines + [""]
    for side, entry in worst.items():
        if entry is not None:
            lines.append(f"worst {side} margin {entry[0]:.3f} ns at {entry[1]}")
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append("BIST ENABLE FAIL" if problems else "BIST ENABLE PASS")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
