#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_ratios.py    Idle and one-port power against full load
# ------------------------------------------------------------------------------

import argparse
import re
import sys

GROUPS       = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
CELL_GROUPS  = ("Sequential", "Combinational", "Clock")
RATIO_CORNER = "typ"
NUMBER       = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


class ParseError(Exception):
    pass


def read_report(path):
    """Header, annotation counts and the total power of each group, in watts."""
    power = {}
    annotation = {}
    header = {"library": [], "clock_cells": {}}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("corner", "design", "parasitics", "activity"):
                header[words[0]] = " ".join(words[1:])
            elif words[0] == "library" and len(words) == 2:
                header["library"].append(words[1])
            elif words[0] == "clock_cells":
                found = re.fullmatch(rf"clock_cells\s+(\S+)\s+(\d+)\s+{NUMBER}\s*", line)
                if not found:
                    raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
                header["clock_cells"][found.group(1)] = (int(found.group(2)), float(found.group(3)))
            elif re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line.strip()):
                found = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line.strip())
                header["partial wires" if found.group(2) else "drivers without wires"] = int(found.group(1))
            elif re.fullmatch(r"(vcd|saif|user|unannotated|constant|clock|input|default|propagated|"
                              r"unknown|annotated|pins|cell|Unannotated)", words[0]):
                if len(words) == 2 and words[1].isdigit():
                    annotation[words[0]] = int(words[1])
                elif line.startswith("Unannotated pins:"):
                    pass
                else:
                    raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
            elif words[0] in GROUPS + ("Total",):
                match = re.fullmatch(rf"\s*(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%\s*", line)
                if not match:
                    raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
                power[match.group(1)] = float(match.group(5))
            elif re.fullmatch(r"(Group\s+Internal.*|\s*Power\s+Power.*|-+|(\s*\d+(\.\d+)?%)+)", line.rstrip("\n")):
                continue
            else:
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
    missing = [group for group in GROUPS + ("Total",) if group not in power]
    if missing:
        raise ParseError(f"{path}: no power for {', '.join(missing)}")
    if "vcd" not in annotation:
        raise ParseError(f"{path}: no annotation count")
    if "corner" not in header:
        raise ParseError(f"{path}: no corner")
    return header, annotation, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full-load", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--one-port", required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--one-port-limit", type=float, required=True)
    parser.add_argument("--min-annotated", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    workloads = {"full_load": args.full_load, "idle": args.idle, "one_port": args.one_port}
    results = {}
    try:
        for name, path in workloads.items():
            results[name] = read_report(path)
    except (OSError, ParseError, ValueError) as error:
        print(f"power: {error}", file=sys.stderr)
        return 1

    problems = []
    header = results["full_load"][0]
    lines = [f"corner      {header['corner']}",
             f"parasitics  {header.get('parasitics', 'unknown')}"]
    if "drivers without wires" in header:
        lines.append(f"            {header['drivers without wires']} drivers without wires, "
                     f"{header.get('partial wires', 0)} partly without, at full load")
    lines += ["",
             f"{'workload':<10} {'annotated':>9} {'cells mW':>9} {'pads mW':>9} {'ratio':>7} {'limit':>6}"]
    full = sum(results["full_load"][2][group] for group in CELL_GROUPS)
    if full <= 0.0:
        problems.append("full-load standard-cell power is zero")
        full = float("nan")
    limits = {"full_load": None, "idle": args.idle_limit, "one_port": args.one_port_limit}
    for name in ("full_load", "idle", "one_port"):
        header, annotation, power = results[name]
        annotated = annotation["vcd"] / max(1, annotation["vcd"] + annotation.get("unannotated", 0))
        cells = sum(power[group] for group in CELL_GROUPS)
        ratio = cells / full
        limit = limits[name]
        lines.append(f"{name:<10} {100.0 * annotated:8.1f}% {1e3 * cells:9.3f} "
                     f"{1e3 * power['Pad']:9.3f} {100.0 * ratio:6.1f}% "
                     f"{'' if limit is None else f'{100.0 * limit:5.0f}%'}")
        if header["corner"] != RATIO_CORNER:
            problems.append(f"{name}: corner {header['corner']}, the ratios are taken at {RATIO_CORNER}")
        if annotated < args.min_annotated:
            problems.append(f"{name}: {100.0 * annotated:.1f}% of pins annotated from {header.get('activity')}")
        if limit is not None and not ratio <= limit:
            problems.append(f"{name}: {100.0 * ratio:.1f}% of full-load standard-cell power, limit {100.0 * limit:.0f}%")

    lines += [f"problem: {problem}" for problem in problems]
    lines.append(f"FAIL: {len(problems)} problems" if problems else "PASS")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
