#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.50
UTILIZATION_BAND   = 0.05
KEEPOUT_SIDE       = 300.0
CHAIN_COUNT        = 8
TOP_SIGNAL_LAYER   = "Metal5"
MACRO_ORIENTATIONS = {"N", "FS"}
CHANNEL_HEIGHT     = (80.0, 120.0)
WIDE_LINE          = 5.0
WIDE_SPACING       = 5.0
PARALLEL_RUN       = 50.0
METAL_ORDER        = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# ==============================================================================
# Settings, specification and LEF
# ==============================================================================

def read_settings(path):
    names = ["lef_files", "pad_map(west)", "pad_map(south)", "pad_map(east)", "pad_map(north)",
             "target_utilization", "keepout_side", "signal_layers", "scan_chain_count",
             "scan_flop_cell", "plain_flop_pattern", "sync_first_stage", "max_fanout", "clock_gate_pattern",
             "column_x", "column_width"]
    script = f"source {path}\n"
    for name in names:
        script += f"puts \"{name}\\t[join ${{{name}}} \\x1f]\"\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.split("\x1f")
    return settings


def expand(tokens):
    pads = []
    for token in tokens:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
        if match:
            port, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            pads += [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            pads.append(token)
    return pads


def read_spec_pad_map(path):
    text = open(path).read()
    section = text[text.index("Pad Map"):]
    pad_map = {}
    side = None
    for line in section.splitlines()[4:]:
        if line.startswith("==") and pad_map:
            if len(pad_map) == 4:
                break
            continue
        match = re.match(r"(West|South|East|North)\s+(.*?)\s+\d+\s*$", line)
        if match:
            side = match.group(1).lower()
            pad_map[side] = match.group(2)
        elif side and line.strip() and not line.startswith("=="):
            pad_map[side] += " " + line.strip()
    return {side: expand([t.strip() for t in value.split(",") if t.strip()])
            for side, value in pad_map.items()}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if line.startswith("SITE"):
                site = words[1]
            elif site and words[0] == "SIZE":
                masters["site " + site] = {"size": (float(words[1]), float(words[3]))}
                site = None
            elif line.startswith("MACRO"):
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# ==============================================================================
# DEF
# ==============================================================================

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["scale"] = scale
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    rows = [tuple(float(v) / scale for v in m.groups()[:2]) + (int(m.group(3)) * float(m.group(4)) / scale,)
            for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            components[match.group(1)] = {"master": match.group(2), "x": int(match.group(4)) / scale,
                                          "y": int(match.group(5)) / scale, "orient": match.group(6)}
        elif statement.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            components[match.group(1)] = {"master": match.group(2), "x": None, "y": None, "orient": None}
    design["components"] = components

    design["blockages"] = [(m.group(1) or "PLACEMENT", tuple(int(v) / scale for v in m.groups()[1:]))
                           for m in re.finditer(r"-\s+(?:LAYER (\S+)|PLACEMENT)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES"))]

    # Pad placement marks the port nets special, so both sections hold connections.
    nets = {}
    routed_layers = set()
    for name in ("NETS", "SPECIALNETS"):
        for statement in section(text, name).split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            pins = [(inst, pin) for inst, pin in pins if not re.fullmatch(r"-?\d+|\*", inst)]
            nets.setdefault(match.group(1), []).extend(pins)
            if name == "NETS":
                routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special = []
    for statement in section(text, "SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", statement):
            layer, width = wire.group(1), int(wire.group(2)) / scale
            x1, y1 = int(wire.group(3)) / scale, int(wire.group(4)) / scale
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5)) / scale
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6)) / scale
            if y1 == y2:
                rect = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
            else:
                rect = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
            special.append((net, layer, rect))
        for shape in re.finditer(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 statement):
            special.append((net, shape.group(1), tuple(int(v) / scale for v in shape.groups()[1:])))
    design["special"] = special
    return design


def bbox(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b, margin=0.001):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


# ==============================================================================
# Checks
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spec", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(settings["lef_files"])
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]

    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def master_of(inst):
        return components[inst]["master"] if inst in components else ""

    def driver(net):
        for inst, pin in nets.get(net, []):
            if pin in masters.get(master_of(inst), {}).get("outputs", ()):
                return inst, pin
        return None

    # Utilization and outline
    unplaced = [name for name, c in components.items() if c["x"] is None]
    check(not unplaced, f"{len(unplaced)} instances unplaced, first {unplaced[:1]}")
    rows = design["rows"]
    row_height = masters["site CoreSite"]["size"][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check(abs(core_width - core_height) < 4.0, f"core is {core_width:.2f} x {core_height:.2f} um, not square")
    cell_area = macro_area = 0.0
    for c in components.values():
        master = masters[c["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] == "CORE":
            cell_area += area
    keepout_side = float(settings["keepout_side"][0])
    utilization = (cell_area + macro_area) / (core_width * core_height - keepout_side ** 2)
    check(float(settings["target_utilization"][0]) == TARGET_UTILIZATION,
          f"flow target utilization {settings['target_utilization'][0]}, not {TARGET_UTILIZATION}")
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_BAND,
          f"utilization {utilization:.3f}, outside {TARGET_UTILIZATION} +- {UTILIZATION_BAND}")

    # Keep-out
    check(keepout_side == KEEPOUT_SIDE, f"flow keep-out side {keepout_side}, not {KEEPOUT_SIDE}")
    keepout = (core[0], core[3] - KEEPOUT_SIDE, core[0] + KEEPOUT_SIDE, core[3])
    def covers(rect):
        return rect[0] <= keepout[0] + 0.01 and rect[1] <= keepout[1] + 0.01 and \
               rect[2] >= keepout[2] - 0.01 and rect[3] >= keepout[3] - 0.01
    for layer in ["PLACEMENT"] + METAL_ORDER:
        check(any(kind == layer and covers(rect) for kind, rect in design["blockages"]),
              f"keep-out has no {layer} blockage")
    inside = [name for name, c in components.items()
              if c["x"] is not None and overlap(bbox(c, masters), keepout)]
    check(not inside, f"{len(inside)} instances in the keep-out, first {inside[:1]}")
    check(not any(overlap((r[0], r[1], r[0] + r[2], r[1] + row_height), keepout) for r in rows), "rows in the keep-out")
    wires = [(net, layer) for net, layer, rect in design["special"] if overlap(rect, keepout)]
    check(not wires, f"{len(wires)} supply wires cross the keep-out, first {wires[:1]}")

    # Pad sides and order
    spec_map = read_spec_pad_map(args.spec)
    supply = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
              "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
    pads = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("PAD")
            and c["master"].startswith("sg13g2_IOPad")}
    port_pad = {}
    for net, pins in nets.items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        for inst, pin in pins:
            if inst in pads and ports:
                port_pad[inst] = ports[0]
    for side in ("west", "south", "east", "north"):
        flow_side = expand(settings[f"pad_map({side})"])
        check(flow_side == spec_map.get(side), f"flow pad map of the {side} side differs from the specification")
        placed = []
        for name, c in pads.items():
            x0, y0, x1, y1 = bbox(c, masters)
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            die = design["die"]
            gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
            if min(gaps, key=gaps.get) == side:
                placed.append((-centre[1] if side in ("west", "east") else centre[0], name))
        order = [port_pad.get(name) or c for _, name in sorted(placed) for c in [pads[name]["master"]]]
        expected = [supply.get(token, token) for token in spec_map.get(side, [])]
        check(order == expected, f"{side} pads are {order}, the pad map gives {expected}")

    # Macro column
    macros = sorted((c["y"], c["x"], name) for name, c in components.items()
                    if masters[c["master"]]["class"] == "BLOCK")
    for _, _, name in macros:
        check(components[name]["orient"] in MACRO_ORIENTATIONS,
              f"macro {name} in {components[name]['orient']}, only R0 and MX allowed")
        x0, _, x1, _ = bbox(components[name], masters)
        low = core[0] + float(settings["column_x"][0])
        check(low - 0.5 <= x0 and x1 <= low + float(settings["column_width"][0]) + 0.5,
              f"macro {name} outside the column")
    levels = []
    for y, _, name in macros:
        if not levels or abs(levels[-1][0] - y) > 1.0:
            levels.append((y, []))
        levels[-1][1].append(name)
    check(len(levels) == 6, f"macros stand in {len(levels)} rows, the column has 6")
    for index in range(0, len(levels) - 1, 2):
        below, above = levels[index][1], levels[index + 1][1]
        check(all(components[n]["orient"] == "FS" for n in below) and
              all(components[n]["orient"] == "N" for n in above),
              f"macro rows {index} and {index + 1} do not face their channel")
        gap = components[above[0]]["y"] - max(bbox(components[n], masters)[3] for n in below)
        check(CHANNEL_HEIGHT[0] <= gap <= CHANNEL_HEIGHT[1], f"channel {index // 2} is {gap:.1f} um high")
    for index, (_, _, a) in enumerate(macros):
        for _, _, b in macros[index + 1:]:
            check(not overlap(bbox(components[a], masters), bbox(components[b], masters)), f"macros {a} and {b} overlap")

    # Scan chains
    scan_family = re.sub(r"_\d+$", "", settings["scan_flop_cell"][0])
    flops = {name for name, c in components.items() if re.fullmatch(scan_family + r"_\d+", c["master"])}
    # A spare flop has its clock tied, so it is no register to scan.
    def clock_tied(name):
        source = driver(pin_net.get((name, "CLK")))
        return source is not None and master_of(source[0]).startswith("sg13g2_tie")
    plain = [name for name, c in components.items() if re.fullmatch(
        settings["plain_flop_pattern"][0].replace("*", ".*"), c["master"]) and not clock_tied(name)]
    check(not plain, f"{len(plain)} flops without scan, first {plain[:1]}")
    check(int(settings["scan_chain_count"][0]) == CHAIN_COUNT, "flow chain count is not 8")

    def port_core_net(port):
        for net, pins in nets.items():
            if ("PIN", port) in pins:
                for inst, pin in pins:
                    if inst in pads:
                        for core_pin in ("p2c", "c2p"):
                            if (inst, core_pin) in pin_net:
                                return pin_net[(inst, core_pin)]
        return None

    def loads(net, parity=0, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for inst, pin in nets.get(net, []):
            master = master_of(inst)
            if pin in masters.get(master, {}).get("outputs", ()) or inst == "PIN":
                continue
            if re.match(r"sg13g2_(buf|inv|dlygate)", master) and inst not in seen:
                seen.add(inst)
                output = next(iter(masters[master]["outputs"]))
                flip = 1 if master.startswith("sg13g2_inv") else 0
                found += loads(pin_net.get((inst, output)), parity ^ flip, seen)
            else:
                found.append((inst, pin, parity))
        return found

    sync = settings["sync_first_stage"][0].replace(".", r"\.").replace("*", ".*")
    lengths = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        net = port_core_net(f"hit0_data[{chain}]")
        length = 0
        last = None
        while True:
            targets = [(inst, parity) for inst, pin, parity in loads(net) if pin == "SCD" and inst in flops]
            if not targets:
                break
            check(len(targets) == 1 and targets[0][1] == 0 and targets[0][0] not in chained,
                  f"chain {chain} forks or inverts after {length} flops")
            last = targets[0][0]
            chained.add(last)
            length += 1
            net = pin_net.get((last, "Q"))
            if length > len(flops):
                break
        lengths.append(length)
        exit_net = port_core_net(f"out_data[{chain}]")
        mux = None
        for _ in range(16):
            source = driver(exit_net)
            if not source:
                break
            if master_of(source[0]).startswith("sg13g2_mux2"):
                mux = source[0]
                break
            exit_net = pin_net.get((source[0], "A"))
        check(mux is not None and any(inst == mux and pin == "A1" and parity == 0
                                      for inst, pin, parity in loads(net)),
              f"chain {chain} does not reach the scan input of the out_data[{chain}] mux")
        check(last is None or not re.fullmatch(".*" + sync, last), f"chain {chain} ends on synchronizer stage {last}")
    check(max(lengths) - min(lengths) <= 1, f"chains are unbalanced: {lengths}")
    check(sum(lengths) == len(flops), f"chains hold {sum(lengths)} of {len(flops)} scan flops")

    enable = loads(port_core_net("scan_en"))
    reached = {inst for inst, pin, parity in enable if pin == "SCE" and parity == 0}
    check(flops <= reached, f"{len(flops - reached)} scan flops miss scan_en")
    gate_pattern = settings["clock_gate_pattern"][0].replace("*", ".*")
    gates = {name for name, c in components.items() if re.fullmatch(gate_pattern, c["master"])}
    check(gates <= reached, f"{len(gates - reached)} clock gates miss scan_en, first {sorted(gates - reached)[:1]}")
    limit = int(settings["max_fanout"][0])
    tree_nets = {pin_net.get((inst, pin)) for inst, pin, _ in enable} | {port_core_net("scan_en")}
    worst = max(len([p for p in nets.get(n, []) if p[0] != "PIN"]) - 1 for n in tree_nets if n)
    check(worst <= limit, f"scan_en tree has a net with fanout {worst}, over {limit}")

    # Layers
    signal = settings["signal_layers"]
    check(METAL_ORDER.index(signal[-1]) <= METAL_ORDER.index(TOP_SIGNAL_LAYER),
          f"flow routes signals up to {signal[-1]}")
    high = [layer for layer in design["routed_layers"]
            if layer in METAL_ORDER and METAL_ORDER.index(layer) > METAL_ORDER.index(TOP_SIGNAL_LAYER)]
    check(not high, f"signal wires on {high}")

    # TopMetal2 lines wider than 5 um, side by side over 50 um
    lines = [(net, rect) for net, layer, rect in design["special"] if layer == "TopMetal2"]
    close = []
    for index, (net_a, a) in enumerate(lines):
        for net_b, b in lines[index + 1:]:
            width = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1]))
            if width <= WIDE_LINE:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x > 0 and gap_y < 0:
                run, gap = min(a[3], b[3]) - max(a[1], b[1]), gap_x
            elif gap_y > 0 and gap_x < 0:
                run, gap = min(a[2], b[2]) - max(a[0], b[0]), gap_y
            else:
                continue
            if run > PARALLEL_RUN and gap < WIDE_SPACING - 1e-6:
                close.append(f"{net_a} {a} and {net_b} {b} are {gap:.2f} um apart over {run:.1f} um")
    check(not close, f"{len(close)} pairs of wide TopMetal2 lines too close, first {close[:1]}")

    print(f"utilization {utilization:.3f}  core {core_width:.2f} x {core_height:.2f} um  "
          f"chains {lengths}  clock gates {len(gates)}  scan_en fanout {worst}  TopMetal2 lines {len(lines)}")
    for message in failures:
        print(f"FAIL {message}")
    print("floorplan check", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
