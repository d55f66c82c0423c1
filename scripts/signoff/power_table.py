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

from power_ratios import CELL_GROUPS, NUMBER, ParseError, read_report

WORKLOADS = (("idle", "Idle"), ("one_port", "One port"), ("full_load", "Full load"))
CORNERS   = (("typ", "typical"), ("slow", "slow"))
RAILS     = ("VDD", "VSS")
ACTIVITY  = {"idle":      "coefficients loaded, no hits",
             "one_port":  "port 0 at line rate over every bank",
             "full_load": "three ports at line rate, updates at the ring's full rate"}

READ_STATE  = frozenset(("A_MEN", "!A_WEN", "A_REN"))
WRITE_STATE = frozenset(("A_MEN", "A_WEN", "!A_REN"))
ESTIMATE    = "~"


# ==============================================================================
# Liberty
# ==============================================================================

# A simple attribute ends at its semicolon or, where the kit leaves that out,
# at the end of its line, so line ends are kept as tokens.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(path):
    with open(path) as library:
        text = library.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def skip_line_ends(tokens, position):
    while position < len(tokens) and tokens[position] in ("\n", ";"):
        position += 1
    return position


def liberty_group(tokens, position, path):
    """One group body from the token after its '{' to its '}'."""
    attributes = {}
    groups = []
    while True:
        position = skip_line_ends(tokens, position)
        if position + 1 >= len(tokens):
            break
        name = tokens[position]
        if name == "}":
            return attributes, groups, position + 1
        mark = tokens[position + 1]
        if mark == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end
        elif mark == "(":
            end = tokens.index(")", position + 2)
            arguments = "".join(token.strip('"') for token in tokens[position + 2:end] if token != "\n")
            position = end + 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                inner_attributes, inner_groups, position = liberty_group(tokens, position + 1, path)
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes.setdefault(name, arguments)
        else:
            raise ParseError(f"{path}: cannot read Liberty near '{name} {mark}'")
    raise ParseError(f"{path}: Liberty group not closed")


def read_liberty(path):
    tokens = liberty_tokens(path)
    start = skip_line_ends(tokens, 0)
    if tokens[start:start + 2] != ["library", "("] or ")" not in tokens:
        raise ParseError(f"{path}: not a Liberty library")
    end = skip_line_ends(tokens, tokens.index(")") + 1)
    if end >= len(tokens) or tokens[end] != "{":
        raise ParseError(f"{path}: not a Liberty library")
    attributes, groups, end = liberty_group(tokens, end + 1, path)
    if skip_line_ends(tokens, end) != len(tokens):
        raise ParseError(f"{path}: text after the library group")
    return attributes, groups


def unit_scale(text, units, path):
    found = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)\s*", text)
    if not found or found.group(2).lower() not in units:
        raise ParseError(f"{path}: cannot read unit '{text}'")
    return float(found.group(1)) * units[found.group(2).lower()]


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
        lines = [line.strip() for line in log if line.strip()]
    found = re.fullmatch(r"ACTIVITY WINDOW (\d+(?:\.\d+)?) (\d+(?:\.\d+)?) ns", lines[-1] if lines else "")
    if not found:
        raise ParseError(f"{path}: no activity window on its last line")
    return float(found.group(2)) - float(found.group(1))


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


def read_ir(args):
    with open(args.signoff_report) as report_file:
        report = json.load(report_file)
    ir = report.get("checks", {}).get("ir")
    if not ir or "items" not in ir:
        raise ParseError(f"{args.signoff_report}: no IR check")

    with open(args.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    analysed = [path for path, value in report.get("inputs", {}).items() if path.endswith(".def") and value == digest]
    if not analysed:
        raise ParseError(f"{args.signoff_report}: the sign-off analysed another layout than {args.def_file}")

    rails = {}
    for rail in RAILS:
        items = [item for item in ir["items"] if item.get("name") == f"drop/{rail}"]
        if len(items) != 1:
            raise ParseError(f"{args.signoff_report}: no IR item drop/{rail}")
        found = re.fullmatch(rf"{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (\S+) \({NUMBER}, {NUMBER}\)",
                             items[0].get("text", ""))
        if not found:
            raise ParseError(f"{args.signoff_report}: cannot read drop/{rail} '{items[0].get('text')}'")
        limit = float(found.group(2))
        expected = 100.0 * args.ir_limit / args.ir_load_scale
        if abs(limit - expected) > 1e-6:
            raise ParseError(f"{args.signoff_report}: drop/{rail} limit {limit}% is not "
                             f"{100.0 * args.ir_limit:g}% / {args.ir_load_scale:g}")

        log_path = os.path.join(args.ir_dir, f"{rail}.log")
        with open(log_path) as log:
            log_text = log.read()
        net = re.search(r"^Net\s*:\s*(\S+)\s*$", log_text, re.M)
        power = re.search(rf"^Total power\s*:\s*{NUMBER} W\s*$", log_text, re.M)
        worst = re.search(rf"^Worstcase IR drop\s*:\s*{NUMBER} V\s*$", log_text, re.M)
        if not net or net.group(1) != rail or not power or not worst:
            raise ParseError(f"{log_path}: no IR report of {rail}")
        if abs(1e3 * float(worst.group(1)) - float(found.group(3))) > 0.01 * float(found.group(3)) + 0.005:
            raise ParseError(f"{log_path}: worst drop {worst.group(1)} V differs from the report's {found.group(3)} mV")
        rails[rail] = {"percent": float(found.group(1)), "power": float(power.group(1))}
    pads_left_out = any("pads' own current" in str(note) for note in ir.get("notes", []))
    return rails, pads_left_out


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


def write_table(args, results, srams, rails, pads_left_out):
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
                     f"Both corners use {wires}. The simulation has no cell delays, so glitches are not "
                     "counted.")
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
    out += title("3. Power")
    out += paragraph(f"The following table gives the power of run {run}, in mW. Figures marked {ESTIMATE} "
                     "include SRAM power and are estimates (section 6). The cells column is the sum of the "
                     "clock tree, registers and logic.")
    rows = []
    for workload, label in WORKLOADS:
        for corner, corner_label in CORNERS:
            power = results[workload, corner][2]
            rows.append([label, corner_label, milliwatts(power["Clock"]), milliwatts(power["Sequential"]),
                         milliwatts(power["Combinational"]), milliwatts(cells(workload, corner)),
                         milliwatts(power["Macro"], True), milliwatts(power["Pad"]),
                         milliwatts(power["Total"], True)])
    out += simple_table(["Workload", "Corner", "Clock tree", "Registers", "Logic", "Cells", "SRAMs", "Pads",
                         "Total"], rows) + [""]

    # Budgets
    out += title("4. Budgets")
    out += paragraph(f"Idle power must stay at or below {100.0 * args.idle_limit:g}% and one port at line "
                     f"rate at or below {100.0 * args.one_port_limit:g}% of full-load standard-cell power. "
                     "The budgets are judged at the typical corner, and the slow corner is given for "
                     "comparison.")
    out += paragraph(f"The following table gives the ratios of run {run}.")
    rows = []
    for workload, label, limit in (("idle", "Idle over full load", args.idle_limit),
                                   ("one_port", "One port over full load", args.one_port_limit)):
        ratio = {corner: cells(workload, corner) / cells("full_load", corner) for corner, _ in CORNERS}
        rows.append([label, f"{100.0 * ratio['typ']:.1f}%", f"{100.0 * ratio['slow']:.1f}%",
                     f"{100.0 * limit:g}%", "pass" if ratio["typ"] <= limit else "fail"])
    out += simple_table(["Ratio", "Typical", "Slow", "Limit", "Result"], rows) + [""]

    # Static drop
    full_power = cells("full_load", "typ") + results["full_load", "typ"][2]["Macro"]
    scale = args.ir_load_scale
    out += title("5. Static IR Drop")
    load = "the load given below"
    if pads_left_out:
        load += ", which leaves out the pads' own current"
    out += paragraph("Static drop scales with current. The sign-off analyses the core grid of the same "
                     f"layout at {load}. Its drop is "
                     f"therefore scaled to {scale:g} times that load, and to {scale:g} times full load of "
                     f"section 3 at the typical corner, which is {milliwatts(full_power, True)} mW of "
                     f"standard-cell and SRAM power. The limit of {100.0 * args.ir_limit:g}% per rail "
                     "applies to the latter.")
    out += paragraph(f"The following table gives the worst static drop per rail from the sign-off report "
                     f"of run {run}. Figures marked {ESTIMATE} rest on SRAM power and are estimates.")
    rows = []
    for rail in RAILS:
        data = rails[rail]
        scaled = data["percent"] * scale
        full = scaled * full_power / data["power"]
        rows.append([rail, f"{ESTIMATE}{1e3 * data['power']:.3g}", f"{ESTIMATE}{data['percent']:.3f}%",
                     f"{ESTIMATE}{scaled:.3f}%", f"{ESTIMATE}{full:.3f}%", f"{100.0 * args.ir_limit:g}%",
                     "pass" if full <= 100.0 * args.ir_limit else "fail"])
    out += simple_table(["Rail", "Load (mW)", "Drop", f"At {scale:g} x load", f"At {scale:g} x full load",
                         "Limit", "Result"], rows) + [""]

    # SRAM data
    out += title("6. SRAM Power Data")
    every = [data for corner, _ in CORNERS for data in srams[corner]]
    if all(data["per_corner"] for data in every):
        text = "The SRAM Liberty files of the kit hold power data for each corner. "
    else:
        other = [label for corner, label in CORNERS if not all(data["per_corner"] for data in srams[corner])]
        text = ("The SRAM Liberty files read at the " + " and ".join(other) + " corner were made for other "
                "conditions than the cells of that corner. ")
    text += ("Each macro has a fixed energy per rising clock edge for each state of A_MEN, A_WEN and A_REN, "
             "fixed energies on its other input pins and one leakage figure")
    text += ", and no figure depends on slew or load. " if all(data["scalar"] for data in every) else ". "
    if all(data["related"] == {"VDD"} and "VDDARRAY" in data["supplies"] for data in every):
        text += "All of it is referred to VDD, so the array supply VDDARRAY has no figure of its own. "
    text += ("The analysis weights each clock energy by the product of the enables' duty cycles, taken "
             "separately, which understates the accesses when the bank clocks are gated. The SRAM figures, "
             "and every figure that includes them, are therefore estimates and likely low.")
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
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not args.run.strip():
        print("power table: --run names no run", file=sys.stderr)
        return 1
    try:
        results = read_power(args)
        srams = sram_libraries(results)
        rails, pads_left_out = read_ir(args)
        write_table(args, results, srams, rails, pads_left_out)
    except (OSError, ParseError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power table: {error}", file=sys.stderr)
        return 1
    print(f"power table: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
