#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py    Spare cell groups, ties and coverage in a DEF
# ------------------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
from netlist import read_lef_pins  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# ==============================================================================
# Settings and LEF
# ==============================================================================

def read_settings(path):
    names = ["lef_files", "spare_prefix", "spare_cells", "spare_tie_cell", "spare_tie_fanout",
             "spare_reach", "spare_sample", "macro_halo", "scan_flop_cell"]
    script = f"source {path}\n"
    for name in names:
        script += f"puts \"{name}\\t[join ${name} \\x1f]\"\n"
    environment = dict(os.environ)
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.split("\x1f")
    return settings


def read_outlines(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes.setdefault(macro, words[1].rstrip(";"))
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes, classes


# ==============================================================================
# DEF
# ==============================================================================

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"rows": []}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        design["rows"].append((x, y, x + int(match.group(3)) * int(match.group(4)) / scale))

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          statement, re.S)
        if match:
            placed = match.group(3) is not None
            components[match.group(1)] = {"master": match.group(2),
                                          "x": int(match.group(3)) / scale if placed else None,
                                          "y": int(match.group(4)) / scale if placed else None,
                                          "orient": match.group(5)}
    design["components"] = components

    # Hard placement blockages only; partial ones are density limits.
    design["blockages"] = []
    for statement in section(text, "BLOCKAGES").split(";"):
        match = re.search(r"-\s+PLACEMENT\s+(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if match and not re.search(r"PARTIAL|SOFT", match.group(1)):
            design["blockages"].append(tuple(int(v) / scale for v in match.groups()[1:]))

    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        for statement in section(text, name).split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            pins = [(inst, pin) for inst, pin in pins if not re.fullmatch(r"-?\d+|\*", inst)]
            nets.setdefault(match.group(1), []).extend(pins)
    design["nets"] = nets
    return design


# ==============================================================================
# Change list
# ==============================================================================

def read_changes(path, prefix):
    """Used spares by instance, each with its role, gate and macro loads."""
    used = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 7:
            raise ValueError(f"{path}: seven fields expected in '{line.strip()}'")
        gate, group, kind, cells, scan_en, net, loads = words
        names = [f"{prefix}{int(group):02d}_{cell}" for cell in cells.split(",")]
        roles = {"buffer": ["buffer"], "mux": ["mux"], "inv_nor": ["inverter", "nor"]}.get(kind)
        if roles is None or len(roles) != len(names):
            raise ValueError(f"{path}: {gate} has kind {kind} with cells {cells}")
        scan_buffer = None if kind == "buffer" else f"{prefix}{int(group):02d}_{scan_en}"
        pins = [] if loads == "-" else [load.split("/") for load in loads.split(",")]
        for name, role in zip(names, roles):
            used[name] = {"gate": gate, "role": role, "cells": names, "scan_buffer": scan_buffer, "loads": pins,
                          "net": net}
    return used


def macro_instance(components, classes, key):
    found = [name for name, component in components.items()
             if classes.get(component["master"]) == "BLOCK" and f".{key}." in name.replace("\\", "")]
    return found[0] if len(found) == 1 else None


# ==============================================================================
# Checks
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--changes", help="change list whose spares are connected in the DEF")
    parser.add_argument("--start", help="DEF before the change, whose nets the gates must take")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lef_files = settings["lef_files"]
        directions = read_lef_pins(lef_files)
        sizes, classes = read_outlines(lef_files)
        design = read_def(args.def_file)
        used = read_changes(args.changes, settings["spare_prefix"][0]) if args.changes else {}
        start = read_def(args.start) if args.start else None
    except (OSError, subprocess.CalledProcessError, AttributeError, KeyError, ValueError) as error:
        print(f"spares: FAIL, cannot read the inputs: {error}")
        return 1

    prefix = settings["spare_prefix"][0]
    tie_cell = settings["spare_tie_cell"][0]
    tie_fanout = int(settings["spare_tie_fanout"][0])
    reach = float(settings["spare_reach"][0])
    sample = float(settings["spare_sample"][0])
    halo = float(settings["macro_halo"][0])
    scan_family = re.sub(r"_\d+$", "", settings["scan_flop_cell"][0])
    words = settings["spare_cells"]
    mix = Counter()
    for label, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        mix[cell] += int(count)
    flop_cells = {cell for cell in mix if directions.get(cell, {}).get("CLK") == "INPUT"}

    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    # Groups and their cells
    groups = defaultdict(list)
    for name, component in components.items():
        match = re.fullmatch(re.escape(prefix) + r"(\d+)_\w+", name)
        if match:
            groups[match.group(1)].append(name)
    check(groups, f"no instance starts with {prefix}")
    total = Counter()
    area = 0.0
    centres = []
    for group, names in sorted(groups.items()):
        cells = Counter(components[name]["master"] for name in names)
        total.update(cells)
        check(all(cells[cell] == count for cell, count in mix.items()),
              f"group {group} holds {dict(cells)}, the settings give {dict(mix)}")
        check(cells[tie_cell] > 0, f"group {group} has no {tie_cell}")
        placed = [name for name in names if components[name]["x"] is not None]
        check(len(placed) == len(names), f"group {group} has {len(names) - len(placed)} unplaced cells")
        outline = []
        for name in placed:
            width, height = sizes[components[name]["master"]]
            area += width * height
            x, y = components[name]["x"], components[name]["y"]
            outline.append((x, y, x + width, y + height))
        if outline:
            centres.append(((min(b[0] for b in outline) + max(b[2] for b in outline)) / 2,
                            (min(b[1] for b in outline) + max(b[3] for b in outline)) / 2))

    # Ties, outputs and flops
    spare = {name for names in groups.values() for name in names}
    check(set(used) <= spare, f"used spares not in the layout: {sorted(set(used) - spare)[:3]}")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if directions.get(components.get(inst, {}).get("master"), {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def on_tie(net):
        source = driver(net)
        return source is not None and components[source[0]]["master"] == tie_cell

    def loads_of(net):
        return sorted(p for p in nets.get(net, []) if p != driver(net))

    start_pin_net = {}
    if start:
        for net, pins in start["nets"].items():
            for pin in pins:
                start_pin_net[pin] = net

    for name in sorted(spare):
        master = components[name]["master"]
        pins = directions.get(master, {})
        check(pins, f"{name}: cell {master} is in no LEF")
        if name in used:
            change = used[name]
            gate, role = change["gate"], change["role"]
            inputs = {pin: pin_net.get((name, pin)) for pin, d in pins.items() if d == "INPUT"}
            output = next((pin for pin, d in pins.items() if d == "OUTPUT"), None)
            out_net = pin_net.get((name, output))
            check(out_net is not None, f"{name} ({gate}): output {output} is not connected")
            for pin, net in inputs.items():
                check(net is not None, f"{name} ({gate}): input {pin} is not connected")
            if role == "buffer":
                check(inputs.get("A") == change["net"], f"{name} ({gate}): A is on {inputs.get('A')}, "
                                                        f"the list gives {change['net']}")
                enables = [p for p in nets.get(inputs.get("A"), []) if p[1] == "SCE"]
                check(enables, f"{name} ({gate}): A is on {inputs.get('A')}, which reaches no test enable")
                gates = [n for n, c in used.items() if c["scan_buffer"] == name and c["role"] in ("mux", "nor")]
                expected = sorted((n, "S" if used[n]["role"] == "mux" else "B") for n in gates)
                check(loads_of(out_net) == expected, f"{name} ({gate}): X drives {loads_of(out_net)}, "
                                                     f"not the scan_en inputs {expected}")
                continue
            scan_net = pin_net.get((change["scan_buffer"], "X"))
            macro_pins = []
            for key, pin in change["loads"]:
                instance = macro_instance(components, classes, key)
                check(instance is not None, f"{gate}: no single macro matches {key}")
                macro_pins.append((instance, pin))
            enable_nets = {start_pin_net.get(p) for p in macro_pins} if start else set()
            check(not start or enable_nets == {change["net"]},
                  f"{gate}: its macro pins were on {enable_nets} at the start, the list gives {change['net']}")
            enable_net = next(iter(enable_nets)) if enable_nets else None
            if role == "mux":
                check(on_tie(inputs.get("A1")), f"{name} ({gate}): A1 is on {inputs.get('A1')}, not on a tie")
                check(inputs.get("S") == scan_net, f"{name} ({gate}): S is not on the scan_en buffer's output")
                source = inputs.get("A0")
            elif role == "inverter":
                nor = change["cells"][1]
                check(loads_of(out_net) == [(nor, "A")], f"{name} ({gate}): Y drives {loads_of(out_net)}, "
                                                         f"not {nor}/A")
                source = inputs.get("A")
            else:
                check(inputs.get("B") == scan_net, f"{name} ({gate}): B is not on the scan_en buffer's output")
                source = None
            if source is not None:
                check(not on_tie(source), f"{name} ({gate}): its enable input is on a tie")
                check(not start or source == enable_net,
                      f"{name} ({gate}): its enable input is on {source}, the macro pins were on {enable_net}")
            if role in ("mux", "nor"):
                check(loads_of(out_net) == sorted(macro_pins), f"{name} ({gate}): {output} drives "
                                                              f"{loads_of(out_net)}, not {sorted(macro_pins)}")
            continue
        if master == tie_cell:
            for pin, direction in pins.items():
                if direction != "OUTPUT":
                    continue
                loads = [p for p in nets.get(pin_net.get((name, pin)), []) if p != (name, pin)]
                check(loads, f"{name}: tie drives nothing")
                check(len(loads) <= tie_fanout, f"{name}: tie drives {len(loads)} pins, over {tie_fanout}")
                outside = [inst for inst, _ in loads if inst not in spare]
                check(not outside, f"{name}: tie also drives {outside[:1]}")
            continue
        check(not master.startswith(scan_family), f"{name}: {master} is a scan flop")
        for pin, direction in pins.items():
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                drivers = [(inst, p) for inst, p in nets.get(net, [])
                           if directions.get(components.get(inst, {}).get("master"), {}).get(p) == "OUTPUT"]
                tied = len(drivers) == 1 and components[drivers[0][0]]["master"] == tie_cell
                if master in flop_cells and pin == "CLK":
                    check(tied, f"{name}/CLK is on {net}, not on a tie: the spare flop is clocked")
                else:
                    check(tied, f"{name}/{pin} is on {net}, not on a tie")
            elif direction == "OUTPUT":
                others = [p for p in nets.get(net, []) if p != (name, pin)] if net else []
                check(not others, f"{name}/{pin} drives {net}")
        for scan_pin in ("SCD", "SCE"):
            check((name, scan_pin) not in pin_net, f"{name}/{scan_pin} is connected")

    # Coverage of the rows outside macros, halos and placement blockages
    rows = design["rows"]
    levels = sorted({y for _, y, _ in rows})
    row_height = min((b - a for a, b in zip(levels, levels[1:])), default=0.0)
    check(rows and row_height > 0, "no rows in the DEF")
    obstacles = list(design["blockages"])
    for component in components.values():
        if component["x"] is not None and classes.get(component["master"]) == "BLOCK":
            width, height = sizes[component["master"]]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            obstacles.append((component["x"] - halo, component["y"] - halo,
                              component["x"] + width + halo, component["y"] + height + halo))
    by_row = defaultdict(list)
    for x0, y, x1 in rows:
        by_row[round(y, 3)].append((x0, x1))
    worst = 0.0
    worst_point = None
    samples = 0
    if rows and row_height > 0:
        x_low, x_high = min(r[0] for r in rows), max(r[2] for r in rows)
        y_low, y_high = min(r[1] for r in rows), max(r[1] for r in rows) + row_height
        row_bottoms = sorted(by_row)
        x = x_low + sample / 2
        while x < x_high:
            y = y_low + sample / 2
            while y < y_high:
                index = int((y - y_low) / row_height)
                bottom = row_bottoms[min(index, len(row_bottoms) - 1)]
                on_row = bottom <= y < bottom + row_height and any(a <= x <= b for a, b in by_row[bottom])
                blocked = any(o[0] < x < o[2] and o[1] < y < o[3] for o in obstacles)
                if on_row and not blocked:
                    samples += 1
                    distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
                    if distance > worst:
                        worst, worst_point = distance, (x, y)
                y += sample
            x += sample
    check(samples > 0, "no sample of the rows lies outside the macros")
    if worst_point:
        check(worst <= reach, f"point ({worst_point[0]:.1f}, {worst_point[1]:.1f}) is {worst:.1f} um from a group, "
                              f"over {reach:.1f}")

    for failure in failures[:20]:
        print(f"spares: {failure}")
    if len(failures) > 20:
        print(f"spares: {len(failures) - 20} more failures")
    cells = ", ".join(f"{count} {cell}" for cell, count in sorted(total.items()))
    verdict = "PASS" if not failures else f"FAIL ({len(failures)})"
    if args.changes:
        used_groups = sorted({name[len(prefix):len(prefix) + 2] for name in used})
        print(f"spares: {len(used)} cells of groups {' '.join(used_groups)} used by the change list, "
              f"{sum(total.values()) - len(used)} left")
    print(f"spares: {len(groups)} groups, {sum(total.values())} cells ({cells}), {area:.1f} um2, "
          f"farthest of {samples} samples {worst:.1f} um from a group (limit {reach:.1f}): {verdict}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
