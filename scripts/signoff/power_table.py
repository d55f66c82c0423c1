#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_table.py    Power and static drop of one run for the hand-off
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

from macro_power import derive, signoff_window
from power_ratios import CELL_GROUPS, NUMBER, ParseError, read_report
from sram_power import read_liberty, unit_scale

WORKLOADS = (("idle", "Idle"), ("one_port", "One port"), ("full_load", "Full load"))
CORNERS   = (("typ", "typical"), ("slow", "slow"))
RAILS     = ("VDD", "VSS")
ACTIVITY  = {"idle":      "coefficients loaded, no hits",
             "one_port":  "port 0 at line rate over every bank",
             "full_load": "three ports at line rate, updates at the ring's full rate"}

READ_STATE  = frozenset(("A_MEN", "!A_WEN", "A_REN"))
WRITE_STATE = frozenset(("A_MEN", "A_WEN", "!A_REN"))
ESTIMATE    = "~"
SRAM_KINDS  = (("RM_IHPSG13_1P_512x64_c2_bm_bist", "coefficient"), ("RM_IHPSG13_1P_256x32_c2_bm_bist", "parameter"))


# ==============================================================================
# Liberty
# ==============================================================================

def library_conditions(path):
    """Nominal supply and temperature of a library, from its header."""
    with open(path) as library:
        head = library.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*" + NUMBER, head)
    temperature = re.search(r"nom_temperature\s*:\s*" + NUMBER, head)
    if not voltage or not temperature:
        raise ParseError(f"{path}: no nominal voltage or temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def sram_power_data(path):
    """Read and write energy per clock edge, leakage and the form of the power data."""
    attributes, groups = read_liberty(path)
    # Internal power is energy in capacitance units times voltage units squared.
    farads = unit_scale(attributes.get("capacitive_load_unit", "").replace(",", ""), {"pf": 1e-12, "ff": 1e-15}, path)
    volts = unit_scale(attributes.get("voltage_unit", ""), {"v": 1.0, "mv": 1e-3}, path)
    joules = farads * volts * volts
    watts = unit_scale(attributes.get("leakage_power_unit", ""),
                       {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}, path)

    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: expected one cell, found {len(cells)}")
    _, cell_name, cell_attributes, cell_groups = cells[0]
    if "cell_leakage_power" not in cell_attributes:
        raise ParseError(f"{path}: no cell_leakage_power")

    supplies = {arguments for kind, arguments, _, _ in cell_groups if kind == "pg_pin"}
    related = set()
    templates = set()
    clock_energy = {}
    for kind, arguments, pin_attributes, pin_groups in cell_groups:
        if kind not in ("pin", "bus"):
            continue
        pins = [(arguments, pin_attributes, pin_groups)]
        pins += [(inner[1], inner[2], inner[3]) for inner in pin_groups if inner[0] == "pin"]
        for name, attributes_of_pin, groups_of_pin in pins:
            for power in (group for group in groups_of_pin if group[0] == "internal_power"):
                related.add(attributes_of_pin.get("related_power_pin", power[2].get("related_power_pin", "")))
                for table in power[3]:
                    if table[0] in ("rise_power", "fall_power", "power"):
                        templates.add(table[1])
                        if name == "A_CLK" and table[0] == "rise_power" and "when" in power[2]:
                            state = frozenset(power[2]["when"].replace(" ", "").split("&"))
                            values = table[2].get("values", "").strip('"')
                            try:
                                clock_energy[state] = float(values) * joules
                            except ValueError:
                                raise ParseError(f"{path}: A_CLK energy '{values}' is not one number")
    if READ_STATE not in clock_energy or WRITE_STATE not in clock_energy:
        raise ParseError(f"{path}: no read or write energy on A_CLK")
    return {"cell": cell_name,
            "read": clock_energy[READ_STATE],
            "write": clock_energy[WRITE_STATE],
            "leakage": float(cell_attributes["cell_leakage_power"]) * watts,
            "scalar": templates == {"scalar"},
            "supplies": supplies,
            "related": related - {""},
            "conditions": library_conditions(path)}


# ==============================================================================
# Inputs
# ==============================================================================

def read_window(path):
    with open(path) as log:
        found = [re.fullmatch(r"ACTIVITY WINDOW (\d+(?:\.\d+)?) (\d+(?:\.\d+)?) ns", line.strip()) for line in log]
    found = [match for match in found if match]
    if len(found) != 1:
        raise ParseError(f"{path}: {len(found)} activity windows, expected one")
    return float(found[0].group(2)) - float(found[0].group(1))


def read_hit_rate(path):
    with open(path) as log:
        for line in log:
            found = re.fullmatch(r"FIGURE hits_per_kcycle (\d+)\s*", line)
            if found:
                return int(found.group(1))
    raise ParseError(f"{path}: no FIGURE hits_per_kcycle")


def read_power(args):
    results = {}
    for workload, _ in WORKLOADS:
        for corner, _ in CORNERS:
            path = os.path.join(args.power_dir, f"{workload}.{corner}.power")
            header, annotation, power = read_report(path)
            if header["corner"] != corner:
                raise ParseError(f"{path}: corner {header['corner']}, expected {corner}")
            for key in ("design", "parasitics", "activity"):
                if key not in header:
                    raise ParseError(f"{path}: no {key} line")
            annotated = annotation["vcd"] / max(1, annotation["vcd"] + annotation.get("unannotated", 0))
            if annotated < args.min_annotated:
                raise ParseError(f"{path}: {100.0 * annotated:.1f}% of pins annotated, "
                                 f"at least {100.0 * args.min_annotated:.0f}% needed")
            clock_cells = sum(watts for _, watts in header["clock_cells"].values())
            if abs(clock_cells - power["Clock"]) > 1e-4 * power["Clock"] + 1e-9:
                raise ParseError(f"{path}: clock cells add up to {clock_cells:.6e} W, "
                                 f"the Clock group is {power['Clock']:.6e} W")
            results[workload, corner] = header, annotation, power

    first = results[WORKLOADS[0][0], CORNERS[0][0]][0]
    for (workload, corner), (header, annotation, _) in results.items():
        for key in ("design", "parasitics"):
            if header[key] != first[key]:
                raise ParseError(f"{workload}.{corner}.power: {key} '{header[key]}' differs from '{first[key]}'")
        other = results[workload, CORNERS[0][0]]
        if header["activity"] != other[0]["activity"] or annotation["vcd"] != other[1]["vcd"]:
            raise ParseError(f"{workload}.{corner}.power: not the activity of {workload}.{CORNERS[0][0]}.power")
    return results


def sram_libraries(results):
    data = {}
    for corner, _ in CORNERS:
        header = results[WORKLOADS[0][0], corner][0]
        cells = [path for path in header["library"] if "sg13g2_stdcell" in os.path.basename(path)]
        macros = [path for path in header["library"] if "sg13g2_sram" in path.split(os.sep)]
        if len(cells) != 1 or not macros:
            raise ParseError(f"{WORKLOADS[0][0]}.{corner}.power: cannot tell the cell and SRAM libraries apart")
        conditions = library_conditions(cells[0])
        data[corner] = [dict(sram_power_data(path), per_corner=library_conditions(path) == conditions)
                        for path in macros]
    return data


def read_counted(args, results):
    """SRAM power charged from counted events, by workload and corner."""
    counted = {}
    for workload, _ in WORKLOADS:
        for corner, _ in CORNERS:
            path = os.path.join(args.power_dir, f"{workload}.{corner}.sram")
            header = {"library": []}
            macros = {}
            total = None
            with open(path) as report:
                for number, line in enumerate(report, 1):
                    words = line.split()
                    if not words or words[0] == "#":
                        continue
                    if words[0] in ("workload", "corner", "events", "window_s") and len(words) == 2:
                        header[words[0]] = words[1]
                    elif words[0] == "library" and len(words) == 2:
                        header["library"].append(words[1])
                    elif words[0] == "macro" and len(words) == 11:
                        macros[words[1]] = {"cell": words[2], "reads": int(words[3]), "writes": int(words[4]),
                                            "both": int(words[5]), "other_edges": int(words[6]),
                                            "clock_energy": float(words[7]), "pin_energy": float(words[8]),
                                            "leakage": float(words[9]), "power": float(words[10])}
                    elif words[0] == "total_W" and len(words) == 2 and total is None:
                        total = float(words[1])
                    else:
                        raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
            if header.get("workload") != workload or header.get("corner") != corner:
                raise ParseError(f"{path}: not the report of {workload} at {corner}")
            if os.path.basename(header.get("events", "")) != f"{workload}.window.log":
                raise ParseError(f"{path}: counted from {header.get('events')}, not the {workload} window")
            window = read_window(os.path.join(args.power_dir, f"{workload}.window.log"))
            if abs(float(header.get("window_s", "0")) - 1e-9 * window) > 1e-12:
                raise ParseError(f"{path}: window differs from {workload}.window.log")
            analysed = [path_ for path_ in results[workload, corner][0]["library"]
                        if "sg13g2_sram" in path_.split(os.sep)]
            if sorted(header["library"]) != sorted(analysed):
                raise ParseError(f"{path}: SRAM libraries differ from those of {workload}.{corner}.power")
            if total is None or not macros:
                raise ParseError(f"{path}: no macros or no total")
            if abs(sum(macro["power"] for macro in macros.values()) - total) > 1e-5 * total + 1e-12:
                raise ParseError(f"{path}: macros do not add up to total_W")
            counted[workload, corner] = {"macros": macros, "total": total, "window": 1e-9 * window}
    instances = {tuple(sorted(data["macros"])) for data in counted.values()}
    if len(instances) != 1:
        raise ParseError(f"{args.power_dir}: the SRAM reports count different macros")
    return counted


def read_ir(args, report_path, ir_dir):
    """Worst drop and load of each rail, and the power figures, of one sign-off run."""
    with open(report_path) as report_file:
        report = json.load(report_file)
    ir = report.get("checks", {}).get("ir")
    if not ir or "items" not in ir:
        raise ParseError(f"{report_path}: no IR check")

    with open(args.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    analysed = [path for path, value in report.get("inputs", {}).items() if path.endswith(".def") and value == digest]
    if not analysed:
        raise ParseError(f"{report_path}: the sign-off analysed another layout than {args.def_file}")

    rails = {}
    for rail in RAILS:
        items = [item for item in ir["items"] if item.get("name") == f"drop/{rail}"]
        if len(items) != 1:
            raise ParseError(f"{report_path}: no IR item drop/{rail}")
        found = re.fullmatch(rf"{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (\S+) \({NUMBER}, {NUMBER}\)",
                             items[0].get("text", ""))
        if not found:
            raise ParseError(f"{report_path}: cannot read drop/{rail} '{items[0].get('text')}'")
        limit = float(found.group(2))
        expected = 100.0 * args.ir_limit / args.ir_load_scale
        if abs(limit - expected) > 1e-6:
            raise ParseError(f"{report_path}: drop/{rail} limit {limit}% is not "
                             f"{100.0 * args.ir_limit:g}% / {args.ir_load_scale:g}")

        log_path = os.path.join(ir_dir, f"{rail}.log")
        with open(log_path) as log:
            log_text = log.read()
        net = re.search(r"^Net\s*:\s*(\S+)\s*$", log_text, re.M)
        power = re.search(rf"^Total power\s*:\s*{NUMBER} W\s*$", log_text, re.M)
        worst = re.search(rf"^Worstcase IR drop\s*:\s*{NUMBER} V\s*$", log_text, re.M)
        if not net or net.group(1) != rail or not power or not worst:
            raise ParseError(f"{log_path}: no IR report of {rail}")
        if abs(1e3 * float(worst.group(1)) - float(found.group(3))) > 0.01 * float(found.group(3)) + 0.005:
            raise ParseError(f"{log_path}: worst drop {worst.group(1)} V differs from the report's {found.group(3)} mV")
        rails[rail] = {"percent": float(found.group(1)), "limit": limit, "millivolts": float(found.group(3)),
                       "power": float(power.group(1))}
    pads_left_out = any("pads' own current" in str(note) for note in ir.get("notes", []))
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "pad_power_mw", "macro_power_mw") if name not in figures]
    if missing:
        raise ParseError(f"{report_path}: no {', '.join(missing)}")
    load = figures["power_mw"] - figures["pad_power_mw"]
    for rail, data in rails.items():
        if abs(1e3 * data["power"] - load) > 0.01 * load + 0.005:
            raise ParseError(f"{report_path}: {rail} analysed {1e3 * data['power']:.3g} mW, "
                             f"not the load of {load:.3f} mW that the power check gives")
    return {"rails": rails, "pads_left_out": pads_left_out, "figures": figures, "report": report, "load_mw": load}


def read_signoff(args, counted):
    """The sign-off run at full load: its IR, window and the SRAM power it adds per macro kind."""
    signoff = read_ir(args, args.signoff_report, args.ir_dir)
    start, end = signoff_window(signoff["report"])
    counted_window = counted["full_load", "typ"]["window"]
    if abs((end - start) - 1e9 * counted_window) > 1.0:
        raise ParseError(f"{args.signoff_report}: power window of {end - start:.0f} ns, "
                         f"not the full_load window of {1e9 * counted_window:.0f} ns")
    instances = os.path.join(os.path.dirname(args.signoff_report), "power", "instances.tsv")
    _, kinds = derive(os.path.join(args.power_dir, "full_load.typ.sram"), instances)
    figures = signoff["figures"]
    analysed = sum(data["count"] * data["analysed_mw"] for data in kinds.values())
    signoff.update(window=(start, end), kinds=kinds, analysed_mw=analysed,
                   added_mw=figures["macro_power_mw"] - analysed)
    before = None
    if args.before_report:
        before = read_ir(args, args.before_report, args.before_ir_dir)
    return signoff, before


# ==============================================================================
# Table
# ==============================================================================

def simple_table(header, rows):
    """A reStructuredText simple table, numbers aligned right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            numeric = column > 0 and re.fullmatch(r"[~]?-?[\d.,]+%?", text)
            cells.append(text.rjust(widths[column]) if numeric else text.ljust(widths[column]))
        return " ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def milliwatts(watts, estimate=False):
    return f"{ESTIMATE if estimate else ''}{1e3 * watts:.3f}"


def wrap(text, prefix=""):
    return textwrap.wrap(text, width=79, initial_indent=prefix, subsequent_indent=prefix,
                         break_long_words=False, break_on_hyphens=False)


def paragraph(text):
    return wrap(text) + [""]


def title(text):
    return [text, "=" * len(text), ""]


def write_table(args, results, srams, counted, signoff, before):
    run = args.run
    windows = {workload: read_window(os.path.join(args.power_dir, f"{workload}.window.log"))
               for workload, _ in WORKLOADS}
    hit_rate = read_hit_rate(os.path.join(args.power_dir, "full_load.run.log"))
    parasitics = results[WORKLOADS[0][0], CORNERS[0][0]][0]["parasitics"]
    routed = parasitics.startswith("SPEF")
    design = "routed netlist" if routed else "placed design"
    wires = "the wires of one extraction of the layout" if routed else "wires estimated from placement"

    def cells(workload, corner):
        power = results[workload, corner][2]
        return sum(power[group] for group in CELL_GROUPS)

    out = [".. " + "-" * 76,
           ".. power.rst    Chip power at each workload and corner",
           ".. " + "-" * 76]
    out += wrap(f"Written by scripts/signoff/power_table.py (make power-table) from run {run}. "
                "Regenerate it from the run rather than editing it.", prefix=".. ")
    out += ["", "=" * 18, "Banyoles-TWC Power", "=" * 18, ""]

    # Workloads
    out += title("1. Workloads")
    out += paragraph(f"The figures below belong to run {run}. Each of the testbench's three workloads "
                     f"runs on the {design} from a random start of the chip's registers. The activity of its "
                     "steady window is dumped once and analysed at the typical corner (1.20 V, 25 C) and at "
                     "the slow corner (1.08 V, 125 C), each with the cells, pads and SRAMs of that corner. "
                     "The same run counts every pin event of the SRAMs in that window, from which their power "
                     f"is charged (section 6). Both corners use {wires}. The simulation has no cell delays, "
                     "so glitches are not counted.")
    out += paragraph("The following table lists the workloads and their windows.")
    rows = [[label, ACTIVITY[workload], f"{windows[workload] / 1e3:.1f}"] for workload, label in WORKLOADS]
    out += simple_table(["Workload", "Activity", "Window (us)"], rows) + [""]
    out += paragraph(f"Full load passes {hit_rate} hits per 1,000 core cycles through the chip.")

    # Groups
    full_typ = results["full_load", "typ"][0]["clock_cells"]
    out += title("2. Power Groups")
    out += paragraph("Standard-cell power is split into the three groups that the power analysis forms. "
                     "The clock tree holds every cell whose outputs all lie on a clock net (buffers, clock "
                     "gates and clock muxes), with the switching power of the nets that it drives, flop "
                     "clock pins included. Registers are the other flip-flops and latches, with the internal "
                     "power of their clock pins. Logic is every other standard cell. SRAMs are the eight "
                     "macros, and pads are the pad cells with the 8 pF board load on each output.")
    out += paragraph(f"The following table lists the clock-tree cells of run {run}, at full load and the "
                     "typical corner. They add up to the clock-tree figure of section 3.")
    rows = [[master, f"{count:,}", milliwatts(watts)] for master, (count, watts) in sorted(full_typ.items())]
    rows.append(["Sum", f"{sum(count for count, _ in full_typ.values()):,}",
                 milliwatts(sum(watts for _, watts in full_typ.values()))])
    out += simple_table(["Cell", "Count", "Power (mW)"], rows) + [""]
    if any(name.startswith("sg13g2_antenna") for name in full_typ):
        out += paragraph("Antenna diodes have no output, so the analysis counts them with the clock tree. "
                         "They add leakage only.")

    # Power
    def sram(workload, corner):
        return counted[workload, corner]["total"]

    def total(workload, corner):
        return cells(workload, corner) + sram(workload, corner) + results[workload, corner][2]["Pad"]

    # SRAM figures from a Liberty file made for other conditions are estimates
    off_corner = {corner: not all(data["per_corner"] for data in srams[corner]) for corner, _ in CORNERS}

    out += title("3. Power")
    out += paragraph(f"The following table gives the power of run {run}, in mW. The cells column is the sum of "
                     "the clock tree, registers and logic. The SRAM column is charged from counted accesses "
                     "(section 6), and the total is the sum of cells, SRAMs and pads.")
    rows = []
    for workload, label in WORKLOADS:
        for corner, corner_label in CORNERS:
            power = results[workload, corner][2]
            rows.append([label, corner_label, milliwatts(power["Clock"]), milliwatts(power["Sequential"]),
                         milliwatts(power["Combinational"]), milliwatts(cells(workload, corner)),
                         milliwatts(sram(workload, corner), off_corner[corner]), milliwatts(power["Pad"]),
                         milliwatts(total(workload, corner), off_corner[corner])])
    out += simple_table(["Workload", "Corner", "Clock tree", "Registers", "Logic", "Cells", "SRAMs", "Pads",
                         "Total"], rows) + [""]

    # Budgets
    out += title("4. Budgets")
    out += paragraph(f"Idle power must stay at or below {100.0 * args.idle_limit:g}% and one port at line "
                     f"rate at or below {100.0 * args.one_port_limit:g}% of full-load standard-cell power. "
                     "The budgets are judged at the typical corner, and the slow corner is given for "
                     "comparison. They take standard-cell power alone, so the SRAM figures do not enter them.")
    out += paragraph(f"The following table gives the ratios of run {run}.")
    rows = []
    for workload, label, limit in (("idle", "Idle over full load", args.idle_limit),
                                   ("one_port", "One port over full load", args.one_port_limit)):
        ratio = {corner: cells(workload, corner) / cells("full_load", corner) for corner, _ in CORNERS}
        rows.append([label, f"{100.0 * ratio['typ']:.1f}%", f"{100.0 * ratio['slow']:.1f}%",
                     f"{100.0 * limit:g}%", "pass" if ratio["typ"] <= limit else "fail"])
    out += simple_table(["Ratio", "Typical", "Slow", "Limit", "Result"], rows) + [""]

    # Static drop
    full_power = cells("full_load", "typ") + sram("full_load", "typ")
    scale = args.ir_load_scale
    figures = signoff["figures"]
    sign_cells = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
    start, end = signoff["window"]
    out += title("5. Static IR Drop")
    pads = ", leaving out the pads' own current" if signoff["pads_left_out"] else ""
    out += paragraph("The sign-off analyses the static drop of the core grid at the power of its own full-load "
                     f"run, taken over the same steady window as section 1 ({start / 1e3:.3f} to "
                     f"{end / 1e3:.3f} us of its run) at the typical corner{pads}. Its analysis charges each "
                     "SRAM by the duty cycles of its enables, as section 6 describes, so each macro kind is "
                     "given the rest of its counted power per macro as a fixed addition. With it, the "
                     "sign-off load is the standard-cell and SRAM power of full load. Static drop is "
                     f"proportional to current, so the limit of {100.0 * args.ir_limit:g}% per rail at "
                     f"{scale:g} times full load is {100.0 * args.ir_limit / scale:g}% at full load, which the "
                     "sign-off judges directly.")
    out += paragraph("The following table derives the addition of each macro kind from the counted power "
                     "per macro at full load and the typical corner, less the power that the sign-off's "
                     "analysis charges the same macros over the same window.")
    rows = []
    for cell, kind in SRAM_KINDS:
        data = signoff["kinds"].get(cell)
        if data is None:
            raise ParseError(f"{args.signoff_report}: no macro of {cell} in the sign-off's power")
        rows.append([kind, cell, f"{data['count']}", f"{data['counted_mw']:.3f}", f"{data['analysed_mw']:.3f}",
                     f"{data['added_mw']:.3f}"])
    out += simple_table(["Banks", "Macro", "Count", "Counted (mW)", "Analysed (mW)", "Added (mW)"], rows) + [""]
    out += paragraph("The additions are fixed values of the sign-off configuration, and the own check "
                     "own-macro-power fails when they drift from this derivation on the current runs. The "
                     "following table compares the sign-off load with full load of section 3 at the typical "
                     "corner.")
    rows = [["standard cells", f"{sign_cells:.3f}", milliwatts(cells("full_load", "typ"))],
            ["SRAMs, analysed", f"{signoff['analysed_mw']:.3f}",
             milliwatts(results["full_load", "typ"][2]["Macro"])],
            ["SRAMs, added", f"{signoff['added_mw']:.3f}",
             milliwatts(sram("full_load", "typ") - results["full_load", "typ"][2]["Macro"])],
            ["Sum", f"{signoff['load_mw']:.3f}", milliwatts(full_power)]]
    out += simple_table(["Part", "Sign-off (mW)", "Full load (mW)"], rows) + [""]
    difference = (signoff["load_mw"] - 1e3 * full_power) / (1e3 * full_power)
    cell_difference = (sign_cells - 1e3 * cells("full_load", "typ")) / (1e3 * cells("full_load", "typ"))
    out += paragraph(f"The sign-off load is {100.0 * abs(difference):.1f}% "
                     f"{'above' if difference > 0 else 'below'} full load. The sign-off simulates the "
                     "workload in a run of its own, whose standard-cell power over the window is "
                     f"{100.0 * abs(cell_difference):.1f}% {'above' if cell_difference > 0 else 'below'} "
                     "that of section 3.")
    out += paragraph("The following table gives the worst static drop per rail from the sign-off report "
                     "at full load.")
    rows = []
    for rail in RAILS:
        data = signoff["rails"][rail]
        rows.append([rail, f"{signoff['load_mw']:.2f}", f"{data['millivolts']:.2f}", f"{data['percent']:.3f}%",
                     f"{data['limit']:g}%", "pass" if data["percent"] <= data["limit"] else "fail"])
    out += simple_table(["Rail", "Load (mW)", "Drop (mV)", "Drop", "Limit", "Result"], rows) + [""]

    if before is not None:
        out += paragraph(f"The sign-off of run {args.before_run} analysed the same layout at the average power of the whole "
                         "full_load run, with the SRAMs charged by the analysis alone, and its drop was scaled "
                         f"by hand to {scale:g} times full load. Those scaled figures assumed the spread of "
                         f"the smaller load and were estimates (marked {ESTIMATE}). The following table "
                         "compares them with the drop measured at full load.")
        rows = []
        for rail in RAILS:
            old = before["rails"][rail]
            scaled = old["percent"] * scale * full_power / old["power"]
            now = signoff["rails"][rail]
            rows.append([rail, f"{before['load_mw']:.2f}", f"{old['percent']:.3f}%",
                         f"{ESTIMATE}{scaled:.3f}%", f"{signoff['load_mw']:.2f}", f"{now['percent']:.3f}%"])
        out += simple_table(["Rail", "Before load (mW)", "Before drop", f"Before at {scale:g} x full load",
                             "Measured load (mW)", "Measured drop"], rows) + [""]

    # SRAM power
    out += title("6. SRAM Power")
    out += paragraph("Each SRAM is charged from counted pin events. The window run of each workload counts, "
                     "at every macro, each rising and falling edge of each input pin between the window's "
                     "start and end, split by the state of the enables of that pin's port (A_MEN, A_WEN and "
                     "A_REN, or their test-port twins). Each count is multiplied by the Liberty energy of "
                     "the condition that holds in its state, the sum is divided by the window, and the "
                     "macro's leakage is added. A read is a rising clock edge with A_MEN and A_REN high and "
                     "A_WEN low, and a write one with A_MEN and A_WEN high and A_REN low. The bank clock "
                     "also runs in cycles without access, and Liberty charges such edges a small energy of "
                     "their own. The count is used, because the power analysis weights each macro's clock "
                     "energy by the product of its enables' duty cycles, taken apart, which misses most "
                     "accesses behind a gated bank clock. On the same window at full load and the typical "
                     f"corner the analysis gives {milliwatts(results['full_load', 'typ'][2]['Macro'])} mW "
                     "for the eight macros.")
    out += paragraph(f"The following table gives the counts of run {run}, summed over the four macros of "
                     "each kind, and the SRAM power of each workload at the typical corner.")
    rows = []
    for workload, label in WORKLOADS:
        data = counted[workload, "typ"]
        for cell, kind in SRAM_KINDS:
            macros = [macro for macro in data["macros"].values() if macro["cell"] == cell]
            if len(macros) != 4:
                raise ParseError(f"{workload}.typ.sram: {len(macros)} macros of {cell}, expected 4")
            reads = sum(macro["reads"] + macro["both"] for macro in macros)
            writes = sum(macro["writes"] + macro["both"] for macro in macros)
            rows.append([label, kind, f"{reads:,}", f"{writes:,}",
                         f"{sum(macro['other_edges'] for macro in macros):,}",
                         f"{reads / data['window'] / 1e6:.2f}",
                         milliwatts(sum(macro["power"] for macro in macros))])
    out += simple_table(["Workload", "Banks", "Reads", "Writes", "Other edges", "Reads (M/s)",
                         "Power (mW)"], rows) + [""]

    # Hand count at full load
    full = counted["full_load", "typ"]
    energy = {data["cell"]: data for data in srams["typ"]}
    hits_per_second = hit_rate / 1000.0 * args.core_mhz * 1e6
    hand = hits_per_second * sum(energy[cell]["read"] for cell, _ in SRAM_KINDS)
    difference = (full["total"] - hand) / hand
    reads_part = sum(macro["reads"] * energy[macro["cell"]]["read"] for macro in full["macros"].values())
    writes_part = sum(macro["writes"] * energy[macro["cell"]]["write"] for macro in full["macros"].values())
    clock_part = sum(macro["clock_energy"] for macro in full["macros"].values())
    pins_part = sum(macro["pin_energy"] for macro in full["macros"].values())
    leakage_part = sum(macro["leakage"] for macro in full["macros"].values())
    other_part = clock_part - reads_part - writes_part
    window_reads = sum(macro["reads"] + macro["both"] for macro in full["macros"].values()
                       if macro["cell"] == SRAM_KINDS[0][0]) / full["window"]
    out += paragraph(f"At full load and the typical corner the eight SRAMs draw {milliwatts(full['total'])} mW. "
                     f"A count by hand, {hit_rate} hits per 1,000 core cycles at {args.core_mhz:g} MHz, each "
                     "reading one 512x64 word "
                     f"({1e12 * energy[SRAM_KINDS[0][0]]['read']:.2f} pJ) and one 256x32 word "
                     f"({1e12 * energy[SRAM_KINDS[1][0]]['read']:.2f} pJ), gives {milliwatts(hand)} mW before "
                     f"any write, {100.0 * abs(difference):.1f}% {'less' if difference > 0 else 'more'}. "
                     f"The window reads the coefficient banks {window_reads / 1e6:.2f} million times a second, "
                     f"against {hits_per_second / 1e6:.2f} million hits a second over the whole run. The "
                     "following table splits the counted figure.")
    rows = [["reads", milliwatts(reads_part / full["window"])],
            ["writes", milliwatts(writes_part / full["window"])],
            ["other clock edges", milliwatts(other_part / full["window"])],
            ["address, data and enable pins", milliwatts(pins_part / full["window"])],
            ["leakage", milliwatts(leakage_part)],
            ["Sum", milliwatts(full["total"])]]
    out += simple_table(["Part", "Power (mW)"], rows) + [""]
    if abs(difference) > 0.10:
        out += paragraph(f"The counted figure differs from the hand count by more than 10%, which the split "
                         "above accounts for.")

    # Liberty data
    every = [data for corner, _ in CORNERS for data in srams[corner]]
    if all(data["per_corner"] for data in every):
        text = "The SRAM Liberty files of the kit hold power data for each corner. "
    else:
        other = [label for corner, label in CORNERS if not all(data["per_corner"] for data in srams[corner])]
        text = ("The SRAM Liberty files read at the " + " and ".join(other) + " corner were made for other "
                "conditions than the cells of that corner, so the SRAM and total figures of section 3 at "
                f"that corner are estimates (marked {ESTIMATE}). ")
    text += ("Each macro has a fixed energy per rising clock edge for each state of A_MEN, A_WEN and A_REN, "
             "fixed energies on its other input pins and one leakage figure")
    text += (", and no figure depends on slew or load, so the SRAM figures leave out any effect of the "
             "input slews and the load on A_DOUT. " if all(data["scalar"] for data in every) else ". ")
    if all(data["related"] == {"VDD"} and "VDDARRAY" in data["supplies"] for data in every):
        text += ("All of it is referred to VDD, so the array supply VDDARRAY has no figure of its own and its "
                 "current is folded into VDD.")
    out += paragraph(text)
    out += paragraph(f"The following table gives the data of the files read for run {run}.")
    rows = []
    for corner, corner_label in CORNERS:
        for data in srams[corner]:
            rows.append([data["cell"], corner_label, f"{1e12 * data['read']:.2f}", f"{1e12 * data['write']:.2f}",
                         f"{1e6 * data['leakage']:.3f}"])
    out += simple_table(["Macro", "Corner", "Read (pJ)", "Write (pJ)", "Leakage (uW)"], rows)

    with open(args.output, "w") as output:
        output.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--one-port-limit", type=float, required=True)
    parser.add_argument("--min-annotated", type=float, required=True)
    parser.add_argument("--ir-limit", type=float, required=True)
    parser.add_argument("--ir-load-scale", type=float, required=True)
    parser.add_argument("--core-mhz", type=float, required=True)
    parser.add_argument("--before-report", help="sign-off report of an earlier run of the same layout")
    parser.add_argument("--before-ir-dir")
    parser.add_argument("--before-run")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not args.run.strip():
        print("power table: --run names no run", file=sys.stderr)
        return 1
    if args.before_report and not (args.before_ir_dir and args.before_run):
        print("power table: --before-report needs --before-ir-dir and --before-run", file=sys.stderr)
        return 1
    try:
        results = read_power(args)
        srams = sram_libraries(results)
        counted = read_counted(args, results)
        signoff, before = read_signoff(args, counted)
        write_table(args, results, srams, counted, signoff, before)
    except (OSError, ParseError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power table: {error}", file=sys.stderr)
        return 1
    print(f"power table: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
