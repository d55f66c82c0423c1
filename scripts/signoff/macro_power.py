#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_power.py    SRAM power added per macro kind at sign-off
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import tomllib

from power_ratios import NUMBER, ParseError

WINDOW_NOTE = re.compile(rf"activity is counted from {NUMBER} to {NUMBER} ns of the run's {NUMBER}")


# ==============================================================================
# Inputs
# ==============================================================================

def counted_per_macro(path):
    """Counted power of each macro from an SRAM report, with its header."""
    header = {}
    macros = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("workload", "corner", "window_s") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "macro" and len(words) == 11:
                macros[words[1]] = (words[2], float(words[10]))
    if header.get("workload") != "full_load" or header.get("corner") != "typ":
        raise ParseError(f"{path}: not the full_load report at the typical corner")
    if not macros:
        raise ParseError(f"{path}: no macro lines")
    return header, macros


def analysed_per_macro(path, cells):
    """Power that the sign-off's analysis charges each macro of the given cells."""
    macros = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row.get("cell") in cells:
                macros[row["instance"]] = (row["cell"], float(row["total_w"]))
    return macros


def signoff_window(report):
    """Start and end in ns of the sign-off's power window, from its note."""
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise ParseError("the sign-off report has no passed power check")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if len(total) != 1 or not re.search(r"corner typ_", total[0]):
        raise ParseError("the sign-off's power was not analysed at the typical corner")
    windows = [WINDOW_NOTE.search(note) for note in power.get("notes", [])]
    windows = [found for found in windows if found]
    if len(windows) != 1:
        raise ParseError("the sign-off report gives no power window, so it ran over the whole workload")
    return float(windows[0].group(1)), float(windows[0].group(2))


def configured_macro_mw(path):
    with open(path, "rb") as config:
        settings = tomllib.load(config)
    return settings.get("power", {}).get("macro_mw", {})


# ==============================================================================
# Derivation
# ==============================================================================

def derive(sram_report, instances):
    """Counted and analysed power per macro of each kind, and the difference to add."""
    header, counted = counted_per_macro(sram_report)
    cells = sorted({cell for cell, _ in counted.values()})
    analysed = analysed_per_macro(instances, cells)
    if sorted(analysed) != sorted(counted):
        raise ParseError(f"{instances}: the macros differ from those of {sram_report}")
    kinds = {}
    for cell in cells:
        names = [name for name, (kind, _) in counted.items() if kind == cell]
        counted_mw = 1e3 * sum(counted[name][1] for name in names) / len(names)
        analysed_mw = 1e3 * sum(analysed[name][1] for name in names) / len(names)
        kinds[cell] = {"count": len(names), "counted_mw": counted_mw, "analysed_mw": analysed_mw,
                       "added_mw": counted_mw - analysed_mw}
    return float(header["window_s"]), kinds


def check(args):
    window_s, kinds = derive(args.sram, args.instances)
    with open(args.signoff_report) as report_file:
        report = json.load(report_file)
    start, end = signoff_window(report)
    configured = configured_macro_mw(args.config)

    problems = []
    if abs((end - start) - 1e9 * window_s) > 1.0:
        problems.append(f"the sign-off window of {end - start:.0f} ns differs from the counted "
                        f"window of {1e9 * window_s:.0f} ns")
    for name in sorted(set(configured) - set(kinds)):
        problems.append(f"{args.config}: macro_mw names {name}, which the SRAM report does not hold")

    lines = [f"window          {start:.0f} to {end:.0f} ns at sign-off, {1e9 * window_s:.0f} ns counted",
             f"tolerance       {args.tolerance_mw:.3f} mW per macro",
             "",
             f"{'macro':<32} {'count':>5} {'counted':>8} {'analysed':>8} {'derived':>8} {'set':>8} {'result':>6}"]
    added_total = 0.0
    for cell, data in kinds.items():
        value = configured.get(cell)
        if value is None:
            problems.append(f"{args.config}: no macro_mw for {cell}")
            result, shown = "fail", "-"
        else:
            difference = float(value) - data["added_mw"]
            result = "pass" if abs(difference) <= args.tolerance_mw else "fail"
            shown = f"{float(value):8.3f}"
            added_total += data["count"] * float(value)
            if result == "fail":
                problems.append(f"{cell}: macro_mw {float(value):.3f} mW differs from the derived "
                                f"{data['added_mw']:.3f} mW by {difference:+.3f} mW")
        lines.append(f"{cell:<32} {data['count']:>5} {data['counted_mw']:8.3f} {data['analysed_mw']:8.3f} "
                     f"{data['added_mw']:8.3f} {shown:>8} {result:>6}")

    # The sign-off's macro figure must hold what was added, or it ran another configuration
    figure = report.get("figures", {}).get("macro_power_mw")
    analysed_total = sum(data["count"] * data["analysed_mw"] for data in kinds.values())
    if figure is None:
        problems.append("the sign-off report has no macro_power_mw")
    elif abs(figure - analysed_total - added_total) > args.tolerance_mw:
        problems.append(f"the sign-off charged the macros {figure:.3f} mW, not the analysed "
                        f"{analysed_total:.3f} mW plus the configured {added_total:.3f} mW")
    lines.append("")
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append("MACRO POWER FAIL" if problems else "MACRO POWER PASS")
    return lines, not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram", required=True, help="counted SRAM report of full_load at the typical corner")
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tolerance-mw", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, passed = check(args)
    except (OSError, ParseError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        lines, passed = [f"macro_power: {error}", "MACRO POWER FAIL"], False
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
