#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sram_power.py    SRAM power from counted pin events
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

from power_ratios import ParseError

PORT_ENABLES = {"A_": ("A_MEN", "A_WEN", "A_REN"), "A_BIST_": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}
EDGES        = ("rise", "fall")
POWER_TABLES = {"rise_power": "rise", "fall_power": "fall"}

# Clock edges by the state {MEN, WEN, REN} of the functional port
READ  = 0b101
WRITE = 0b110
BOTH  = 0b111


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


def when_function(text, path):
    """A Liberty 'when' expression as a function of a dict of pin values."""
    names = re.findall(r"[A-Za-z_]\w*", text)
    if re.sub(r"[A-Za-z_]\w*|[!&|()\s]", "", text):
        raise ParseError(f"{path}: cannot read condition '{text}'")
    python = re.sub(r"[A-Za-z_]\w*", lambda name: f"values['{name.group(0)}']", text)
    python = python.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    try:
        code = compile("(" + python.strip() + ")", path, "eval")
    except SyntaxError:
        raise ParseError(f"{path}: cannot read condition '{text}'")
    return set(names), lambda values: bool(eval(code, {}, {"values": values}))


def macro_energies(path):
    """Internal energy of each input pin by edge and condition, and leakage."""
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

    # A bus carries its power in a member pin group that spans every bit.
    pins = {}
    for kind, arguments, pin_attributes, pin_groups in cell_groups:
        if kind not in ("pin", "bus"):
            continue
        name = re.sub(r"\[.*\]$", "", arguments)
        direction = pin_attributes.get("direction", "")
        members = [(arguments, pin_groups)] + [(inner[1], inner[3]) for inner in pin_groups if inner[0] == "pin"]
        entries = []
        for member, member_groups in members:
            powers = [group for group in member_groups if group[0] == "internal_power"]
            if powers and entries:
                raise ParseError(f"{path}: {name} has internal power in more than one group ({member})")
            for power in powers:
                when = power[2].get("when")
                names, condition = when_function(when, path) if when else (set(), lambda values: True)
                energy = {}
                for table in power[3]:
                    if table[0] == "power":
                        raise ParseError(f"{path}: {name} has one power table for both edges")
                    if table[0] in POWER_TABLES:
                        if table[1] != "scalar":
                            raise ParseError(f"{path}: {name} {table[0]} depends on slew or load")
                        try:
                            energy[POWER_TABLES[table[0]]] = float(table[2].get("values", "").strip('"')) * joules
                        except ValueError:
                            raise ParseError(f"{path}: {name} {table[0]} is not one number")
                entries.append({"when": when or "", "names": names, "condition": condition, "energy": energy})
        if entries:
            pins[name] = {"direction": direction, "entries": entries}
    return {"cell": cell_name, "pins": pins, "leakage": float(cell_attributes["cell_leakage_power"]) * watts,
            "path": path}


# ==============================================================================
# Counted events
# ==============================================================================

EVENT = re.compile(r"SRAM EVENTS (\S+)\.u_access (\S+) (rise|fall)((?: \d+){8})\s*")
WINDOW = re.compile(r"ACTIVITY WINDOW (\d+(?:\.\d+)?) (\d+(?:\.\d+)?) ns\s*")


def read_events(path, scope):
    """Counts by instance, pin and edge, and the window in seconds."""
    events = {}
    window = None
    prefix = scope + "."
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if line.startswith("SRAM EVENTS"):
                found = EVENT.fullmatch(line.rstrip("\n"))
                if not found:
                    raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
                instance, pin, edge, counts = found.groups()
                if not instance.startswith(prefix):
                    raise ParseError(f"{path}:{number}: {instance} lies outside {scope}")
                key = (instance[len(prefix):], pin, edge)
                if key in events:
                    raise ParseError(f"{path}:{number}: {' '.join(key)} counted twice")
                events[key] = [int(count) for count in counts.split()]
            elif line.startswith("ACTIVITY WINDOW"):
                found = WINDOW.fullmatch(line.rstrip("\n"))
                if not found or window is not None:
                    raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
                window = (float(found.group(2)) - float(found.group(1))) * 1e-9
    if window is None or window <= 0:
        raise ParseError(f"{path}: no activity window")
    if not events:
        raise ParseError(f"{path}: no SRAM events")
    return events, window


def netlist_macros(path, cells):
    """Instances of the given cells in a flat netlist, with their cell."""
    pattern = re.compile(r"^\s*(" + "|".join(re.escape(cell) for cell in cells) + r")\s+\\?(\S+)\s*\(")
    instances = {}
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found:
                instances[found.group(2)] = found.group(1)
    if not instances:
        raise ParseError(f"{path}: no instance of {', '.join(cells)}")
    return instances


# ==============================================================================
# Energy
# ==============================================================================

def port_of(pin):
    return "A_BIST_" if pin.startswith("A_BIST_") else "A_"


def state_values(pin, state):
    enables = PORT_ENABLES[port_of(pin)]
    return {name: bool(state >> (2 - bit) & 1) for bit, name in enumerate(enables)}


def instance_power(instance, cell, data, events, window):
    counted = {pin for (name, pin, _) in events if name == instance}
    if not counted:
        raise ParseError(f"{instance}: no events counted")
    energy = 0.0
    pin_energy = {}
    for pin, info in data["pins"].items():
        if pin not in counted:
            if info["direction"] == "input" or any(value for entry in info["entries"]
                                                   for value in entry["energy"].values()):
                raise ParseError(f"{instance}: {pin} has internal power in {data['path']} but was not counted")
            continue
        pin_energy[pin] = 0.0
        for edge in EDGES:
            counts = events.get((instance, pin, edge))
            if counts is None:
                raise ParseError(f"{instance}: no {edge} count of {pin}")
            for state, count in enumerate(counts):
                if count == 0:
                    continue
                values = state_values(pin, state)
                matches = []
                for entry in info["entries"]:
                    if entry["names"] - set(values):
                        raise ParseError(f"{data['path']}: condition '{entry['when']}' of {pin} names pins "
                                         "that are not counted")
                    if entry["condition"](values):
                        matches.append(entry)
                if len(matches) != 1:
                    raise ParseError(f"{data['path']}: {len(matches)} conditions of {pin} hold in state "
                                     f"{values}, which has {count} {edge} events")
                pin_energy[pin] += count * matches[0]["energy"].get(edge, 0.0)
        energy += pin_energy[pin]
    for (name, pin, _) in events:
        if name == instance and pin not in data["pins"]:
            raise ParseError(f"{instance}: counted pin {pin} is not in {data['path']}")

    clock = events[(instance, "A_CLK", "rise")]
    return {"cell": cell,
            "reads": clock[READ],
            "writes": clock[WRITE],
            "both": clock[BOTH],
            "other_edges": sum(clock) - clock[READ] - clock[WRITE] - clock[BOTH],
            "bist_edges": sum(events[(instance, "A_BIST_CLK", "rise")][state] for state in range(8) if state & 0b100),
            "clock_energy": pin_energy.get("A_CLK", 0.0) + pin_energy.get("A_BIST_CLK", 0.0),
            "energy": energy,
            "leakage": data["leakage"],
            "power": energy / window + data["leakage"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--events", required=True, help="log of the window run with SRAM EVENTS lines")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", default="banyoles_twc_tb.dut")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--min-accesses", type=int, default=0,
                        help="fewest reads and writes over all macros that the workload must make")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        libraries = {}
        for path in args.liberty:
            data = macro_energies(path)
            if data["cell"] in libraries:
                raise ParseError(f"{path}: {data['cell']} is also in {libraries[data['cell']]['path']}")
            libraries[data["cell"]] = data
        instances = netlist_macros(args.netlist, sorted(libraries))
        events, window = read_events(args.events, args.scope)

        counted = {name for (name, _, _) in events}
        missing = sorted(set(instances) - counted)
        extra = sorted(counted - set(instances))
        if missing:
            raise ParseError(f"{args.events}: no count of {', '.join(missing)}")
        if extra:
            raise ParseError(f"{args.events}: {', '.join(extra)} is not an SRAM of {args.netlist}")

        results = {name: instance_power(name, cell, libraries[cell], events, window)
                   for name, cell in sorted(instances.items())}
        accesses = sum(result["reads"] + result["writes"] + result["both"] for result in results.values())
        if accesses < args.min_accesses:
            raise ParseError(f"{args.events}: {accesses} SRAM accesses in the {args.workload} window, "
                             f"at least {args.min_accesses} expected")
        bist = sum(result["bist_edges"] for result in results.values())
        if bist:
            raise ParseError(f"{args.events}: {bist} test-port clock edges with A_BIST_MEN high in the window")
    except (OSError, ParseError, ValueError, KeyError) as error:
        print(f"sram power: {error}", file=sys.stderr)
        return 1

    with open(args.report, "w") as report:
        report.write(f"workload {args.workload}\n")
        report.write(f"corner {args.corner}\n")
        report.write(f"events {args.events}\n")
        report.write(f"window_s {window:.9e}\n")
        for path in args.liberty:
            report.write(f"library {path}\n")
        report.write("# instance cell reads writes read_writes other_edges clock_J pins_J leakage_W power_W\n")
        for name, result in results.items():
            report.write(f"macro {name} {result['cell']} {result['reads']} {result['writes']} {result['both']} "
                         f"{result['other_edges']} {result['clock_energy']:.6e} "
                         f"{result['energy'] - result['clock_energy']:.6e} {result['leakage']:.6e} "
                         f"{result['power']:.6e}\n")
        total = sum(result["power"] for result in results.values())
        report.write(f"total_W {total:.6e}\n")
    print(f"sram power: {args.workload} at {args.corner}: {len(results)} macros, {accesses} accesses, "
          f"{1e3 * total:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
