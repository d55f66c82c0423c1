#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pad_map.py    Pad map of the chip from the final layout
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict

PAD_PATTERN = re.compile(r"sg13g2_IOPad\w+$")

# Supply that each supply pad cell brings in on its bond pad
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd":   "VDD",
    "sg13g2_IOPadVss":   "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# Clock domain of each port, as in the specification's port table
CLOCK_DOMAINS = {
    "hit0_data": "link_clk", "hit1_data": "link_clk", "hit2_data": "link_clk",
    "hit0_frame": "link_clk", "hit1_frame": "link_clk", "hit2_frame": "link_clk",
    "link_clk": "-", "core_clk": "-", "ring_clk": "-", "out_clk": "-",
    "ring_in": "ring_clk", "ring_out": "ring_clk",
    "out_data": "out_clk", "out_valid": "out_clk",
    "core_rst_n": "core_clk", "link_rst_n": "async", "ring_rst_n": "async",
    "scan_en": "core_clk", "test_mode": "static",
}

# Use in scan test mode (test_mode high). Chain i enters at hit0_data[i] and
# leaves at out_data[i], which the netlist check below confirms.
SCAN_CHAINS    = 8
SCAN_IN_PORT   = "hit0_data"
SCAN_OUT_PORT  = "out_data"
TEST_USES = {
    "core_clk": "scan clock",
    "scan_en": "scan enable",
    "test_mode": "selects test mode",
    "core_rst_n": "reset, synchronizer bypassed",
    "link_rst_n": "reset, synchronizer bypassed",
    "ring_rst_n": "reset, synchronizer bypassed",
}

# Cells that a chain or an output path may pass through, inverters in pairs
BUFFER_PATTERN = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_PATTERN = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP_PATTERN = re.compile(r"sg13g2_sdfrbpq_\d+$")
MUX_PATTERN = re.compile(r"sg13g2_mux2_\d+$")

SIDE_ORDER = ["west", "south", "east", "north"]

# A point of a shape as its placement orientation turns it
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pad_map: {message}")


# ==============================================================================
# Layout
# ==============================================================================

def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail("DEF has no rectangular DIEAREA")
    die = tuple(int(value) / units for value in die.groups())

    pads = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             def_section(text, "COMPONENTS"), re.M):
        name, cell, x, y, orientation = match.groups()
        if PAD_PATTERN.match(cell):
            pads[name] = {"cell": cell, "x": int(x) / units, "y": int(y) / units, "orientation": orientation}

    # Centre of each placed port shape, one for each PORT of a pin
    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "centres": []}
        shape = None
        for index, word in enumerate(tokens):
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "LAYER":
                x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                shape = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif word in ("FIXED", "PLACED") and shape is not None:
                dx, dy = ORIENTATIONS[tokens[index + 3]](*shape)
                pin["centres"].append(((int(tokens[index + 1]) + dx) / units, (int(tokens[index + 2]) + dy) / units))
                shape = None
        pins[name] = pin

    # Which pad pin each port net reaches, from the regular and special nets
    connections = defaultdict(set)
    for section_name in ("SPECIALNETS", "NETS"):
        for statement in def_section(text, section_name).split(";"):
            if "( PIN " not in statement:
                continue
            head = statement.split("+")[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            ports = [pin for component, pin in members if component == "PIN"]
            for port in ports:
                for component, pin in members:
                    if component in pads:
                        connections[port].add(component)
    return die, pads, pins, connections


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# ==============================================================================
# Netlist
# ==============================================================================

def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]

    directions = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                directions[f"{name}[{index}]"] = direction
        else:
            directions[name] = direction

    instances = {}
    net_pins = defaultdict(list)
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.strip()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net
                net_pins[net].append((name, pin))
        instances[name] = (cell, connections)
    return directions, instances, net_pins


# ==============================================================================
# Scan chains
# ==============================================================================

def forward(net, instances, net_pins):
    """Pins reached from a net through buffers, delay cells and inverters, with
    the number of inversions on the way."""
    reached = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in net_pins.get(current, []):
            cell, connections = instances[name]
            if BUFFER_PATTERN.match(cell) and pin == "A" and "X" in connections:
                pending.append((connections["X"], inversions))
            elif INVERTER_PATTERN.match(cell) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inversions + 1))
            else:
                reached.append((name, pin, inversions))
    return reached


def backward(net, instances, net_pins):
    """The cell that drives a net, looking back through buffers, delay cells
    and pairs of inverters."""
    inversions = 0
    for _ in range(64):
        drivers = [name for name, pin in net_pins.get(net, []) if pin in ("X", "Y", "Q")]
        if len(drivers) != 1:
            return None
        cell, connections = instances[drivers[0]]
        if INVERTER_PATTERN.match(cell):
            inversions += 1
        elif not BUFFER_PATTERN.match(cell):
            return drivers[0] if inversions % 2 == 0 else None
        net = connections.get("A")
    return None


def trace_chains(pads, port_pads, instances, net_pins):
    """Follow each chain from its scan input pad to the output pad it leaves at."""
    chains = []
    for index in range(SCAN_CHAINS):
        port = f"{SCAN_IN_PORT}[{index}]"
        cell, connections = instances[port_pads[port]]
        net = connections.get("p2c")
        flops = 0
        end = None
        visited = set()
        while end is None:
            reached = forward(net, instances, net_pins)
            scan_inputs = [(name, inversions) for name, pin, inversions in reached
                           if pin == "SCD" and SCAN_FLOP_PATTERN.match(instances[name][0])]
            mux_inputs = [(name, inversions) for name, pin, inversions in reached
                          if pin == "A1" and MUX_PATTERN.match(instances[name][0])]
            if len(scan_inputs) + len(mux_inputs) != 1:
                fail(f"chain {index}: {len(scan_inputs)} scan flops and {len(mux_inputs)} scan muxes "
                     f"follow after {flops} flops")
            if (scan_inputs + mux_inputs)[0][1] % 2:
                fail(f"chain {index}: an odd number of inverters after {flops} flops")
            if mux_inputs:
                end = mux_inputs[0][0]
                break
            flop = scan_inputs[0][0]
            if flop in visited:
                fail(f"chain {index}: loops at {flop}")
            visited.add(flop)
            flops += 1
            net = instances[flop][1].get("Q")

        # The scan mux passes the chain to the pad that its output drives.
        mux_output = instances[end][1]["X"]
        reached = forward(mux_output, instances, net_pins)
        out_pads = [name for name, pin, inversions in reached if pin == "c2p" and name in pads and inversions % 2 == 0]
        if len(out_pads) != 1:
            fail(f"chain {index}: scan mux {end} reaches {len(out_pads)} output pads")
        chains.append({"index": index, "in": port_pads[port], "out": out_pads[0], "flops": flops})
    return chains


def scan_muxes(port_pads, instances, net_pins):
    """Output pads whose mux passes a scan flop rather than a tied input."""
    pads = set()
    for port, pad in port_pads.items():
        connections = instances[pad][1]
        if "c2p" not in connections:
            continue
        driver = backward(connections["c2p"], instances, net_pins)
        if driver is None or not MUX_PATTERN.match(instances[driver][0]):
            continue
        source = backward(instances[driver][1].get("A1", ""), instances, net_pins)
        if source is not None and SCAN_FLOP_PATTERN.match(instances[source][0]):
            pads.add(pad)
    return pads


# ==============================================================================
# Table
# ==============================================================================

def side_of(centre, die):
    x, y = centre
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def port_base(port):
    return port.split("[")[0]


def build_rows(die, pads, pins, connections, sizes, directions, instances, net_pins):
    # Pad centres from the placed box of each pad cell
    for name, pad in pads.items():
        if pad["cell"] not in sizes:
            fail(f"no LEF size for {pad['cell']}")
        width, height = sizes[pad["cell"]]
        if pad["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        pad["centre"] = (pad["x"] + width / 2, pad["y"] + height / 2)
        pad["extent"] = (pad["x"], pad["y"], pad["x"] + width, pad["y"] + height)
        pad["side"] = side_of(pad["centre"], die)

    # Each port shape lies in front of exactly one pad, between it and the die edge.
    shapes_of = defaultdict(list)
    for port, pin in pins.items():
        for centre in pin["centres"]:
            owners = []
            for name, pad in pads.items():
                x0, y0, x1, y1 = pad["extent"]
                along = x0 <= centre[0] <= x1 if pad["side"] in ("south", "north") else y0 <= centre[1] <= y1
                outside = {"west": centre[0] < x0, "east": centre[0] > x1,
                           "south": centre[1] < y0, "north": centre[1] > y1}[pad["side"]]
                if along and outside:
                    owners.append(name)
            if len(owners) != 1:
                fail(f"port {port} shape at {centre} lies in front of {len(owners)} pads")
            shapes_of[owners[0]].append((port, centre))

    port_pads = {}
    for name, pad in pads.items():
        found = shapes_of.get(name, [])
        if len(found) != 1:
            fail(f"pad {name} carries {len(found)} port shapes")
        port, centre = found[0]
        pad["port"], pad["bond"] = port, centre
        if pad["cell"] in SUPPLY_CELLS:
            if SUPPLY_CELLS[pad["cell"]] != port:
                fail(f"supply pad {name} ({pad['cell']}) carries port {port}")
            continue
        if connections.get(port) != {name}:
            fail(f"port {port} lies at pad {name} but its net reaches {sorted(connections.get(port, []))}")
        if name not in instances:
            fail(f"pad {name} is not in the netlist")
        pad_pins = instances[name][1]
        if pad_pins.get("pad") != port:
            fail(f"netlist joins pad {name} to {pad_pins.get('pad')}, the layout to {port}")
        if port not in directions:
            fail(f"port {port} is not declared in the netlist")
        expected = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[directions[port]]
        if pins[port]["direction"] != expected:
            fail(f"port {port}: {pins[port]['direction']} in the layout, {directions[port]} in the netlist")
        port_pads[port] = name

    missing = sorted(set(directions) - set(port_pads))
    if missing:
        fail(f"ports without a pad: {', '.join(missing)}")

    # Scan inputs and outputs as the netlist has them
    chains = trace_chains(pads, port_pads, instances, net_pins)
    scan_out_pads = scan_muxes(port_pads, instances, net_pins)
    chain_in = {chain["in"]: chain["index"] for chain in chains}
    chain_out = {chain["out"]: chain["index"] for chain in chains}
    for chain in chains:
        expected = port_pads[f"{SCAN_OUT_PORT}[{chain['index']}]"]
        if chain["out"] != expected:
            fail(f"chain {chain['index']} leaves at {pads[chain['out']]['port']}, not at {pads[expected]['port']}")
    if scan_out_pads != set(chain_out):
        fail(f"scan muxes pass flops to {sorted(pads[name]['port'] for name in scan_out_pads)}")

    rows = []
    for name, pad in pads.items():
        port = pad["port"]
        if pad["cell"] in SUPPLY_CELLS:
            direction = pins[port]["use"].lower()
            clock, test = "-", "-"
        else:
            direction = directions[port]
            clock = CLOCK_DOMAINS.get(port_base(port))
            if clock is None:
                fail(f"port {port} has no clock domain in the table")
            if name in chain_in:
                test = f"scan in {chain_in[name]}"
            elif name in chain_out:
                test = f"scan out {chain_out[name]}"
            else:
                test = TEST_USES.get(port, "-")
        rows.append({"instance": name, "cell": pad["cell"], "side": pad["side"], "centre": pad["centre"],
                     "bond": pad["bond"], "signal": port, "direction": direction, "clock": clock, "test": test})

    # Order on a side as the specification gives it; numbers run counter-clockwise from the northwest corner.
    keys = {"west": lambda row: -row["centre"][1], "east": lambda row: -row["centre"][1],
            "south": lambda row: row["centre"][0], "north": lambda row: row["centre"][0]}
    counting = {"west": keys["west"], "south": keys["south"],
                "east": lambda row: row["centre"][1], "north": lambda row: -row["centre"][0]}
    number = 0
    for side in SIDE_ORDER:
        on_side = [row for row in rows if row["side"] == side]
        for order, row in enumerate(sorted(on_side, key=keys[side]), 1):
            row["order"] = order
        for row in sorted(on_side, key=counting[side]):
            number += 1
            row["number"] = number
    rows.sort(key=lambda row: row["number"])
    return rows, chains


# ==============================================================================
# Document
# ==============================================================================

def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def escape(value):
    return "\\-" if value == "-" else value


def document(rows, chains, die):
    kinds = Counter(row["cell"] for row in rows)
    signals = sum(count for cell, count in kinds.items() if cell not in SUPPLY_CELLS)
    per_side = Counter(row["side"] for row in rows)
    supply_counts = Counter(row["signal"] for row in rows if row["cell"] in SUPPLY_CELLS)

    lines = [
        ".. ----------------------------------------------------------------------------",
        ".. pad_map.rst    Pad map of the routed chip",
        ".. ----------------------------------------------------------------------------",
        "",
        ".. This file is generated by scripts/pad_map.py from the final layout and",
        "   netlist. 'make pad-map' writes it and 'make pad-map-check' compares it.",
        "",
        "=====================",
        "Banyoles-TWC Pad Map",
        "=====================",
        "",
        "1. Pad Ring",
        "===========",
        "",
        *textwrap.wrap(
            f"The die is {die[2] - die[0]:g} um square. Its ring holds {len(rows)} pads: {signals} signal "
            f"pads, {supply_counts['VDD']} VDD, {supply_counts['VSS']} VSS, {supply_counts['IOVDD']} IOVDD "
            f"and {supply_counts['IOVSS']} IOVSS pads, with "
            + ", ".join(f"{per_side[side]} on the {side} side" for side in SIDE_ORDER[:-1])
            + f" and {per_side['north']} on the north side.", 80),
        "",
        "Pads are numbered counter-clockwise from the northwest corner, so pad 1 is the",
        "northernmost pad of the west side. The order on a side runs north to south on",
        "the west and east sides and west to east on the south and north sides, as in",
        "the specification. Coordinates are in um from the lower left corner of the die,",
        "for the centre of the pad cell and of its bond pad.",
        "",
        "2. Pads",
        "=======",
        "",
        "The following table gives every pad of the ring.",
        "",
    ]
    header = ["No.", "Side", "Order", "Pad x", "Pad y", "Bond x", "Bond y", "Instance", "Cell",
              "Signal", "Dir", "Clock", "Test mode"]
    table_rows = [[str(row["number"]), row["side"], str(row["order"]),
                   f"{row['centre'][0]:.1f}", f"{row['centre'][1]:.1f}",
                   f"{row['bond'][0]:.1f}", f"{row['bond'][1]:.1f}",
                   row["instance"], row["cell"], row["signal"], row["direction"],
                   escape(row["clock"]), escape(row["test"])] for row in rows]
    lines += simple_table(header, table_rows)
    lines += [
        "",
        "3. Scan Chains",
        "==============",
        "",
        "The following table gives the scan chains as the final netlist connects them.",
        "",
    ]
    chain_rows = [[str(chain["index"]), rows_by_instance(rows, chain["in"]), rows_by_instance(rows, chain["out"]),
                   str(chain["flops"])] for chain in chains]
    lines += simple_table(["Chain", "Scan in", "Scan out", "Flops"], chain_rows)
    return "\n".join(lines) + "\n"


def rows_by_instance(rows, instance):
    return next(row["signal"] for row in rows if row["instance"] == instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the pad cells")
    parser.add_argument("--top", default="banyoles_twc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, pads, pins, connections = read_def(args.def_file)
    if not pads:
        fail(f"{args.def_file} has no pad cells")
    sizes = read_sizes(args.lef)
    directions, instances, net_pins = read_netlist(args.netlist, args.top)
    rows, chains = build_rows(die, pads, pins, connections, sizes, directions, instances, net_pins)

    with open(args.output, "w") as out:
        out.write(document(rows, chains, die))
    print(f"{args.output}: {len(rows)} pads, {len(chains)} scan chains")


if __name__ == "__main__":
    main()
