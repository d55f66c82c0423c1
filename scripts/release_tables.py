#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# release_tables.py    Before-and-after tables of two releases
# ------------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))

import layout_log
from power_ratios import NUMBER, ParseError
from power_table import CORNERS, WORKLOADS, read_power

FORMAT        = "release summary 1"
HOLD_STAGES   = ("6_cts", "6_shift", "7_route", "7_hold")
CLOCK_STAGES  = (("6_cts", "tree"), ("8_finish", "routed"))
CLOCK_CORNERS = ("slow", "fast")
MODES         = ("func", "shift", "bist")
POWER_GROUPS  = (("Clock", "Clock tree"), ("Sequential", "Registers"), ("Combinational", "Logic"))
LATE_CHECKS   = ("setup", "output_setup", "recovery")
EARLY_CHECKS  = ("hold", "output_hold", "removal")
OTHER_CHECKS  = ("pulse_width",)
STALE_MARK    = "*"


# ==============================================================================
# Layout
# ==============================================================================

def read_stage_log(layout, stage):
    try:
        return layout_log.read_stage_log(layout, stage)
    except ValueError as error:
        raise ParseError(str(error))


CLOCK_HEADER = ["tree", "sinks", "banks", "slow", "min", "slow", "max", "slow", "mean", "skew",
                "fast", "min", "fast", "max", "fast", "mean", "skew", "slew", "max"]
CLOCK_FIELDS = ("slow_min", "slow_max", "slow_mean", "slow_skew",
                "fast_min", "fast_max", "fast_mean", "fast_skew", "slew_max")
CLOCK_ROW    = re.compile(r"(\w+)\s+(\d+)\s+(\d+)" + rf"\s+{NUMBER}" * len(CLOCK_FIELDS))
PAD_ROW      = re.compile(rf"out_clk pad input: slow {NUMBER} ns, fast {NUMBER} ns")


def read_clocks(layout, stage, accept_stale):
    path = os.path.join(layout, f"{stage}.clocks")
    database = os.path.join(layout, f"{stage}.odb")
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no clock report")
    if not os.path.isfile(database):
        raise ParseError(f"{database}: no database to date the clock report against")

    trees = {}
    pad = None
    header = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            row = CLOCK_ROW.fullmatch(text)
            pad_row = PAD_ROW.fullmatch(text)
            if text.split() == CLOCK_HEADER and not header:
                header = True
            elif row and header and row.group(1) not in trees:
                values = [float(value) for value in row.groups()[3:]]
                trees[row.group(1)] = dict(zip(CLOCK_FIELDS, values), sinks=int(row.group(2)),
                                           banks=int(row.group(3)))
            elif pad_row and pad is None:
                pad = {"slow": float(pad_row.group(1)), "fast": float(pad_row.group(2))}
            else:
                raise ParseError(f"{path}:{number}: cannot read '{text}'")
    if not header or not trees:
        raise ParseError(f"{path}: no clock trees")
    if pad is None:
        raise ParseError(f"{path}: no out_clk pad line")
    for name, tree in trees.items():
        if tree["sinks"] == 0:
            raise ParseError(f"{path}: tree {name} has no sinks")

    # A report older than its database belongs to an earlier layout, as make
    # would also judge it.
    report_time = os.path.getmtime(path)
    database_time = os.path.getmtime(database)
    stale = None
    if report_time < database_time:
        stale = {"report": stamp(report_time), "database": stamp(database_time)}
        if not accept_stale:
            raise ParseError(f"{path}: written {stale['report']}, older than {stage}.odb of "
                             f"{stale['database']} (rerun the clock reports, or give --stale-clocks)")
    return {"trees": trees, "out_clk": pad, "stale": stale}


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


# ==============================================================================
# Power
# ==============================================================================

def read_own_power(power_dir, min_annotated):
    if not os.path.isdir(power_dir):
        raise ParseError(f"{power_dir}: no power folder")
    for workload, _ in WORKLOADS:
        for corner, _ in CORNERS:
            path = os.path.join(power_dir, f"{workload}.{corner}.power")
            if not os.path.isfile(path):
                raise ParseError(f"{path}: no power report")
    results = read_power(argparse.Namespace(power_dir=power_dir, min_annotated=min_annotated))

    groups = {}
    for (workload, corner), (_, _, power) in results.items():
        groups.setdefault(workload, {})[corner] = {group: power[group] for group, _ in POWER_GROUPS}
    header = results["full_load", "typ"][0]
    if not header["clock_cells"]:
        raise ParseError(f"{os.path.join(power_dir, 'full_load.typ.power')}: no clock_cells lines")
    clock_cells = {cell: {"count": count, "watts": watts} for cell, (count, watts) in header["clock_cells"].items()}
    return {"groups": groups, "clock_cells": clock_cells,
            "design": header["design"], "parasitics": header["parasitics"]}


# ==============================================================================
# Sign-off report
# ==============================================================================

SLACK_TEXT = re.compile(rf"{NUMBER} ns \(at least {NUMBER}\).*")


def read_signoff(path, layout):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no sign-off report")
    with open(path) as report_file:
        try:
            report = json.load(report_file)
        except json.JSONDecodeError as error:
            raise ParseError(f"{path}: not JSON ({error})")
    if not isinstance(report, dict):
        raise ParseError(f"{path}: not a sign-off report")

    # The report must describe this layout and no other.
    layout_def = os.path.join(layout, "8_finish.def")
    if not os.path.isfile(layout_def):
        raise ParseError(f"{layout_def}: no final layout to match the sign-off report against")
    with open(layout_def, "rb") as layout_file:
        digest = hashlib.sha256(layout_file.read()).hexdigest()
    analysed = [name for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if not analysed:
        raise ParseError(f"{path}: no layout among the inputs")
    if not any(report["inputs"][name] == digest for name in analysed):
        raise ParseError(f"{path}: the sign-off analysed another layout than {layout_def}")

    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ParseError(f"{path}: no figures")
    for name in ("cell_area_um2", "wire_length_um"):
        if not isinstance(figures.get(name), (int, float)):
            raise ParseError(f"{path}: no figure {name}")

    slack_figures = {}
    for name, value in figures.items():
        found = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_(\w+)_ns", name)
        if found and found.group(2) in MODES:
            slack_figures[found.group(2), found.group(3), found.group(1)] = value
    corners = sorted({corner for _, corner, _ in slack_figures}, key=corner_order)
    if not corners:
        raise ParseError(f"{path}: no slack figures by mode and corner")

    items = {}
    slack_check = report.get("checks", {}).get("slack", {})
    if "items" not in slack_check:
        raise ParseError(f"{path}: no slack check items")
    for item in slack_check["items"]:
        name = item.get("name", "")
        parts = name.split("/")
        if len(parts) != 3 or parts[0] not in LATE_CHECKS + EARLY_CHECKS + OTHER_CHECKS:
            raise ParseError(f"{path}: cannot read slack item '{name}'")
        if parts[0] in OTHER_CHECKS:
            continue
        found = SLACK_TEXT.fullmatch(item.get("text", ""))
        if not found:
            raise ParseError(f"{path}: cannot read slack item {name} '{item.get('text')}'")
        items[tuple(parts)] = float(found.group(1))

    slacks = {}
    for mode in MODES:
        for corner in corners:
            entry = {}
            for kind, checks in (("setup", LATE_CHECKS), ("hold", EARLY_CHECKS)):
                figure = f"{kind}_slack_{mode}_{corner}_ns"
                if not isinstance(slack_figures.get((mode, corner, kind)), (int, float)):
                    raise ParseError(f"{path}: no figure {figure}")
                value = float(slack_figures[mode, corner, kind])
                found = [(items[check, mode, corner], check) for check in checks if (check, mode, corner) in items]
                if not found:
                    raise ParseError(f"{path}: no slack item {kind}/{mode}/{corner}")
                worst, check = min(found)
                # Items carry five digits, the figures six.
                if abs(worst - value) > 1e-4 * abs(value) + 1e-5:
                    raise ParseError(f"{path}: figure {figure} {value} is not the worst item ({check}, {worst})")
                entry[kind] = {"ns": value, "check": check}
            slacks.setdefault(mode, {})[corner] = entry

    return {"verdict": report.get("verdict", "unknown"),
            "cell_area_um2": float(figures["cell_area_um2"]),
            "wire_length_um": float(figures["wire_length_um"]),
            "corners": corners,
            "slacks": slacks}


def corner_order(corner):
    order = ("slow", "typ", "fast")
    first = corner.split("_")[0]
    return (order.index(first) if first in order else len(order), corner)


# ==============================================================================
# Summary
# ==============================================================================

def summary(args):
    if not args.label.strip():
        raise ParseError("--label names no run")
    layout = args.layout
    if not os.path.isdir(layout):
        raise ParseError(f"{layout}: no layout folder")

    hold = {stage: read_stage_log(layout, stage) for stage in HOLD_STAGES}
    clocks = {stage: read_clocks(layout, stage, args.stale_clocks) for stage, _ in CLOCK_STAGES}
    names = [sorted(clocks[stage]["trees"]) for stage, _ in CLOCK_STAGES]
    if names[0] != names[1]:
        raise ParseError(f"{layout}: the clock reports list different trees ({', '.join(names[0])} "
                         f"against {', '.join(names[1])})")
    power = read_own_power(args.power_dir, args.min_annotated)
    signoff = read_signoff(args.signoff_report, layout)

    result = {"format": FORMAT,
              "label": args.label,
              "sources": {"layout": os.path.abspath(layout),
                          "power": os.path.abspath(args.power_dir),
                          "signoff_report": os.path.abspath(args.signoff_report)},
              "hold_buffers": hold,
              "clocks": clocks,
              "power": power,
              "signoff": signoff}
    with open(args.output, "w") as output:
        json.dump(result, output, indent=2, sort_keys=True)
        output.write("\n")
    stale = [stage for stage, _ in CLOCK_STAGES if clocks[stage]["stale"]]
    if stale:
        print(f"release tables: stale clock reports accepted: {', '.join(stale)}", file=sys.stderr)
    print(f"release tables: {args.output}")


# ==============================================================================
# Tables
# ==============================================================================

def read_summary(path):
    with open(path) as summary_file:
        try:
            data = json.load(summary_file)
        except json.JSONDecodeError as error:
            raise ParseError(f"{path}: not JSON ({error})")
    if data.get("format") != FORMAT:
        raise ParseError(f"{path}: not a release summary")
    for key in ("label", "hold_buffers", "clocks", "power", "signoff"):
        if key not in data:
            raise ParseError(f"{path}: no {key}")
    return data


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, text in enumerate(row):
            numeric = column > 0 and re.fullmatch(r"[-+]?[\d.,]+%?\*?|new|none", text)
            cells.append(text.rjust(widths[column]) if numeric else text.ljust(widths[column]))
        return " ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def sentence(text):
    return textwrap.wrap(text, width=79, break_long_words=False, break_on_hyphens=False) + [""]


def percent(before, after):
    if before == 0:
        return "none" if after == 0 else "new"
    return f"{100.0 * (after - before) / before:+.1f}%"


def count(value):
    return f"{value:,}"


def milliwatts(watts):
    return f"{1e3 * watts:.3f}"


def nanoseconds(value, stale=False):
    return f"{value:.3f}{STALE_MARK if stale else ''}"


def same_keys(before, after, section):
    if before.keys() != after.keys():
        raise ParseError(f"the summaries differ in their {section} ({', '.join(sorted(before))} "
                         f"against {', '.join(sorted(after))})")
    return list(before)


def tables(args):
    before = read_summary(args.before)
    after = read_summary(args.after)
    one = before["label"]
    two = after["label"]
    out = []

    # Clock cells
    cells_before = before["power"]["clock_cells"]
    cells_after = after["power"]["clock_cells"]
    empty = {"count": 0, "watts": 0.0}
    rows = []
    for cell in sorted(set(cells_before) | set(cells_after)):
        first = cells_before.get(cell, empty)
        second = cells_after.get(cell, empty)
        rows.append([cell, count(first["count"]), count(second["count"]),
                     f"{second['count'] - first['count']:+,}", milliwatts(first["watts"]),
                     milliwatts(second["watts"]), percent(first["watts"], second["watts"])])
    sums = [sum(cell[key] for cell in cells.values()) for cells in (cells_before, cells_after)
            for key in ("count", "watts")]
    rows.append(["Sum", count(sums[0]), count(sums[2]), f"{sums[2] - sums[0]:+,}",
                 milliwatts(sums[1]), milliwatts(sums[3]), percent(sums[1], sums[3])])
    out += sentence(f"The following table lists the clock-tree cells of {one} and {two} by type, with their "
                    "power in mW at full load and the typical corner.")
    out += simple_table(["Cell", f"{one} count", f"{two} count", "Change",
                         f"{one} mW", f"{two} mW", "Change"], rows) + [""]

    # Power groups
    rows = []
    for workload, workload_label in WORKLOADS:
        for corner, corner_label in CORNERS:
            first = before["power"]["groups"][workload][corner]
            second = after["power"]["groups"][workload][corner]
            for group, group_label in POWER_GROUPS:
                rows.append([workload_label, corner_label, group_label, milliwatts(first[group]),
                             milliwatts(second[group]), percent(first[group], second[group])])
            total = [sum(power[group] for group, _ in POWER_GROUPS) for power in (first, second)]
            rows.append([workload_label, corner_label, "Cells", milliwatts(total[0]), milliwatts(total[1]),
                         percent(total[0], total[1])])
    out += sentence(f"The following table gives the standard-cell power of {one} and {two} in mW by group, "
                    "workload and corner, where cells is the sum of the clock tree, registers and logic.")
    out += simple_table(["Workload", "Corner", "Group", f"{one} mW", f"{two} mW", "Change"], rows) + [""]

    # Hold buffers
    rows = []
    totals = [0, 0]
    undone = []
    for stage in HOLD_STAGES:
        first = before["hold_buffers"][stage]
        second = after["hold_buffers"][stage]
        totals[0] += first["inserted"]
        totals[1] += second["inserted"]
        rows.append([stage, count(first["inserted"]), count(second["inserted"]),
                     f"{second['inserted'] - first['inserted']:+,}"])
        for label, data in ((one, first), (two, second)):
            note = f"{count(data['undone'])} in {stage} of {label}"
            if data["undone"] and note not in undone:
                undone.append(note)
    rows.append(["Sum", count(totals[0]), count(totals[1]), f"{totals[1] - totals[0]:+,}"])
    out += sentence(f"The following table gives the hold buffers that each layout stage of {one} and {two} "
                    "inserted and kept.")
    out += simple_table(["Stage", one, two, "Change"], rows) + [""]
    if undone:
        out += sentence("Buffers of repair rounds that the router undid after routing are left out: "
                        + ", ".join(undone) + ".")

    # Clock trees
    trees = same_keys(before["clocks"][CLOCK_STAGES[0][0]]["trees"], after["clocks"][CLOCK_STAGES[0][0]]["trees"],
                      "clock trees")
    rows = []
    stale = []
    for tree in trees:
        for stage, stage_label in CLOCK_STAGES:
            first = before["clocks"][stage]
            second = after["clocks"][stage]
            for data in (first, second):
                if tree not in data["trees"]:
                    raise ParseError(f"no tree {tree} in the {stage} clock report")
            for corner in CLOCK_CORNERS:
                old = first["trees"][tree]
                new = second["trees"][tree]
                rows.append([tree, stage_label, corner,
                             nanoseconds(old[f"{corner}_mean"], bool(first["stale"])),
                             nanoseconds(new[f"{corner}_mean"], bool(second["stale"])),
                             f"{new[f'{corner}_mean'] - old[f'{corner}_mean']:+.3f}",
                             nanoseconds(old[f"{corner}_skew"], bool(first["stale"])),
                             nanoseconds(new[f"{corner}_skew"], bool(second["stale"])),
                             f"{new[f'{corner}_skew'] - old[f'{corner}_skew']:+.3f}"])
    for label, data in ((one, before), (two, after)):
        for stage, _ in CLOCK_STAGES:
            if data["clocks"][stage]["stale"]:
                dates = data["clocks"][stage]["stale"]
                note = f"{stage}.clocks of {label} ({dates['report']}, database {dates['database']})"
                if note not in stale:
                    stale.append(note)
    out += sentence(f"The following table gives the mean insertion delay and the skew of each clock tree of "
                    f"{one} and {two} in ns, after the tree is built and after routing, at the slow and fast "
                    "corners.")
    out += simple_table(["Tree", "Stage", "Corner", f"{one} mean", f"{two} mean", "Change",
                         f"{one} skew", f"{two} skew", "Change"], rows) + [""]
    if stale:
        out += sentence(f"Figures marked with an asterisk come from clock reports older than their layout "
                        f"database and must be regenerated before the release: {', '.join(stale)}.")

    # Area and wire length
    first = before["signoff"]
    second = after["signoff"]
    rows = [["Cell area (um2)", count(round(first["cell_area_um2"])), count(round(second["cell_area_um2"])),
             percent(first["cell_area_um2"], second["cell_area_um2"])],
            ["Wire length (um)", count(round(first["wire_length_um"])), count(round(second["wire_length_um"])),
             percent(first["wire_length_um"], second["wire_length_um"])]]
    out += sentence(f"The following table gives the cell area and wire length that the sign-off reports of "
                    f"{one} ({first['verdict']}) and {two} ({second['verdict']}) measured.")
    out += simple_table(["Figure", one, two, "Change"], rows) + [""]

    # Slack
    if first["corners"] != second["corners"]:
        raise ParseError(f"the sign-off reports time different corners ({', '.join(first['corners'])} "
                         f"against {', '.join(second['corners'])})")
    short = [corner.split("_")[0] for corner in first["corners"]]
    labels = short if len(set(short)) == len(short) else first["corners"]
    rows = []
    for mode in MODES:
        for corner, corner_label in zip(first["corners"], labels):
            old = first["slacks"][mode][corner]
            new = second["slacks"][mode][corner]
            rows.append([mode, corner_label,
                         nanoseconds(old["setup"]["ns"]), nanoseconds(new["setup"]["ns"]),
                         f"{new['setup']['ns'] - old['setup']['ns']:+.3f}",
                         nanoseconds(old["hold"]["ns"]), nanoseconds(new["hold"]["ns"]),
                         f"{new['hold']['ns'] - old['hold']['ns']:+.3f}"])
    out += sentence(f"The following table gives the worst setup slack (setup, output and recovery checks) and "
                    f"the worst hold slack (hold, output and removal checks) of {one} and {two} in ns, by mode "
                    "and corner.")
    out += simple_table(["Mode", "Corner", f"{one} setup", f"{two} setup", "Change",
                         f"{one} hold", f"{two} hold", "Change"], rows)

    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("--label", required=True)
    summary_parser.add_argument("--layout", required=True)
    summary_parser.add_argument("--power-dir", required=True)
    summary_parser.add_argument("--signoff-report", required=True)
    summary_parser.add_argument("--min-annotated", type=float, required=True)
    summary_parser.add_argument("--stale-clocks", action="store_true")
    summary_parser.add_argument("--output", required=True)

    tables_parser = commands.add_parser("tables")
    tables_parser.add_argument("--before", required=True)
    tables_parser.add_argument("--after", required=True)

    args = parser.parse_args()
    try:
        if args.command == "summary":
            summary(args)
        else:
            tables(args)
    except (OSError, ParseError, ValueError, KeyError, TypeError) as error:
        message = f"missing {error}" if isinstance(error, KeyError) else str(error)
        print(f"release tables: {message}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
