#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# utilization.py    Core utilization of a DEF without the keep-out
# ------------------------------------------------------------------------------

import argparse
import re
import sys


class ParseError(Exception):
    pass


def read_lef_sizes(paths):
    """Class and size of every macro and site, in microns."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ;").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    kind, name = words
                    entry = {"class": None, "size": None}
                    (masters if kind == "MACRO" else sites)[name] = entry
                elif name and words[0] == "CLASS" and kind == "MACRO" and entry["class"] is None:
                    entry["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    entry["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
    return masters, sites


def read_def(path):
    design = {"components": [], "rows": [], "blockages": [], "units": None}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise ParseError(f"line {number}: cannot read row")
                    design["rows"].append((words[2], int(words[3]), int(words[4]),
                                           int(words[7]), int(words[9]), int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)(.*);$", text)
                if not match:
                    raise ParseError(f"line {number}: cannot read component '{text[:60]}'")
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                if not place and "+ UNPLACED" not in match.group(3):
                    raise ParseError(f"line {number}: component {match.group(1)} has no placement")
                design["components"].append((match.group(1), match.group(2), place is not None))
            elif section == "BLOCKAGES":
                match = re.match(r"- (LAYER \S+|PLACEMENT)(.*?) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
                if not match:
                    raise ParseError(f"line {number}: cannot read blockage '{text[:60]}'")
                rect = tuple(int(value) for value in match.group(3, 4, 5, 6))
                design["blockages"].append((match.group(1), match.group(2).strip(), rect))
    if design["units"] is None or not design["rows"]:
        raise ParseError("no UNITS or no ROW statements")
    return design


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--band", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        masters, sites = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1

    units = design["units"]
    problems = []

    # Core from the rows
    rects = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in sites:
            print(f"utilization: site {site} is in no LEF", file=sys.stderr)
            return 1
        width, height = (round(value * units) for value in sites[site]["size"])
        rects.append((x, y, x + columns * max(step_x, width), y + rows * max(step_y, height)))
    core = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Keep-out: full placement blockages, clipped to the core
    keepouts = []
    for kind, options, rect in design["blockages"]:
        if kind == "PLACEMENT" and "PARTIAL" not in options and "SOFT" not in options:
            clipped = (max(rect[0], core[0]), max(rect[1], core[1]), min(rect[2], core[2]), min(rect[3], core[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                keepouts.append(clipped)
    if not keepouts:
        problems.append("no full placement blockage inside the core")
    keepout_area = union_area(keepouts)

    # Standard cells without fillers, and macros
    cell_area = macro_area = 0.0
    counts = {"cells": 0, "macros": 0, "fillers": 0, "other": 0}
    for name, master, placed in design["components"]:
        if master not in masters or masters[master]["size"] is None:
            print(f"utilization: cell {master} of {name} is in no LEF", file=sys.stderr)
            return 1
        if not placed:
            problems.append(f"{name} is not placed")
        kind = masters[master]["class"] or ""
        width, height = masters[master]["size"]
        if kind == "BLOCK":
            macro_area += width * height
            counts["macros"] += 1
        elif kind == "CORE SPACER":
            counts["fillers"] += 1
        elif kind.startswith("CORE"):
            cell_area += width * height
            counts["cells"] += 1
        else:
            counts["other"] += 1

    square = 1.0 / units ** 2
    free_area = (core_area - keepout_area) * square
    utilization = (cell_area + macro_area) / free_area
    low, high = args.target - args.band, args.target + args.band

    lines = [f"def              {args.def_file}",
             f"core             {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um",
             f"keep-out         {keepout_area * square:.0f} um2 in {len(keepouts)} blockage(s)",
             f"standard cells   {counts['cells']:6d}  {cell_area:12.0f} um2",
             f"macros           {counts['macros']:6d}  {macro_area:12.0f} um2",
             f"fillers          {counts['fillers']:6d}  (not counted)",
             f"pads and others  {counts['other']:6d}  (outside the core)",
             f"utilization      {100.0 * utilization:.2f} %  (limits {100.0 * low:.0f} to {100.0 * high:.0f} %)"]
    lines += [f"problem: {problem}" for problem in problems[:20]]
    if problems:
        lines.append(f"FAIL: {len(problems)} problems in the layout")
    elif not low <= utilization <= high:
        lines.append(f"FAIL: utilization {100.0 * utilization:.2f} %")
    else:
        lines.append("PASS")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if lines[-1] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
