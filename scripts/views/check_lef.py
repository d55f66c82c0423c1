#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_lef.py    Chip abstract against the final DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# ==============================================================================
# DEF
# ==============================================================================

def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no {name} section")
    return match.group(1)


def transform(rect, origin, orientation):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N":  lambda x, y: (x, y),
        "S":  lambda x, y: (-x, -y),
        "W":  lambda x, y: (-y, x),
        "E":  lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turned(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"{path}: no rectangular DIEAREA")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)

    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            sys.exit(f"{path}: cannot read pin statement '{statement.strip()[:60]}'")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        layers = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "LAYER":
                rect = tuple(int(value) for value in tokens[index + 2:index + 6])
                layers.append((tokens[index + 1], rect))
                index += 5
            elif word in ("FIXED", "PLACED", "COVER"):
                origin = (int(tokens[index + 1]), int(tokens[index + 2]))
                for layer, rect in layers:
                    pin["shapes"].add((layer, transform(rect, origin, tokens[index + 3])))
                layers = []
                index += 3
            index += 1
        check(not layers, f"DEF pin {name}: a shape without placement")
        pins[name] = pin

    outline = tuple(int(value) for value in die.groups())
    return design, units, outline, pins


# ==============================================================================
# LEF
# ==============================================================================

def read_lef(path, units):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    dbu = lambda value: round(float(value) * units)

    def shapes(block, where):
        found = set()
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                found.add((layer, tuple(dbu(value) for value in words[1:5])))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                failures.append(f"LEF {where}: {words[0]} shapes are not read")
        return found

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin_body, f"pin {pin_name}"),
        }

    obstructions = set()
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        obstructions = shapes(obs.group(1), "OBS")

    offset = (dbu(origin.group(1)), dbu(origin.group(2))) if origin else (0, 0)
    return name, (dbu(size.group(1)), dbu(size.group(2))), offset, pins, obstructions


# ==============================================================================
# Comparison
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    design, units, outline, def_pins = read_def(args.def_file)
    macro, size, offset, lef_pins, obstructions = read_lef(args.lef, units)

    check(macro == design, f"LEF macro {macro}, DEF design {design}")

    # The abstract's origin is the die's lower left corner.
    die_size = (outline[2] - outline[0], outline[3] - outline[1])
    check(size == die_size, f"LEF size {size[0] / units} x {size[1] / units} um, "
                            f"DEF die {die_size[0] / units} x {die_size[1] / units} um")
    shift = (outline[0] + offset[0], outline[1] + offset[1])
    check(shift == (0, 0) or offset == (-outline[0], -outline[1]),
          f"LEF origin {offset} does not bring the die corner {outline[:2]} to 0 0")

    check(len(def_pins) > 0, "DEF has no pins")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"DEF pin {name} is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"LEF pin {name} is not a DEF pin")

    shapes_checked = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_pin, lef_pin = def_pins[name], lef_pins[name]
        check(def_pin["direction"] == lef_pin["direction"],
              f"pin {name}: DEF direction {def_pin['direction']}, LEF {lef_pin['direction']}")
        check(def_pin["use"] == lef_pin["use"], f"pin {name}: DEF use {def_pin['use']}, LEF {lef_pin['use']}")
        def_shapes = {(layer, (rect[0] - outline[0], rect[1] - outline[1], rect[2] - outline[0], rect[3] - outline[1]))
                      for layer, rect in def_pin["shapes"]}
        check(def_shapes == lef_pin["shapes"],
              f"pin {name}: LEF shapes {sorted(lef_pin['shapes'])} differ from DEF {sorted(def_shapes)}")
        shapes_checked += len(lef_pin["shapes"])
        for layer, rect in lef_pin["shapes"]:
            check(rect[0] >= 0 and rect[1] >= 0 and rect[2] <= size[0] and rect[3] <= size[1],
                  f"pin {name}: {layer} shape {rect} lies outside the outline")

    layers = sorted({layer for layer, _ in obstructions})
    print(f"{args.lef}: macro {macro} {size[0] / units} x {size[1] / units} um, "
          f"{len(lef_pins)} pins with {shapes_checked} shapes, {len(obstructions)} obstructions on {', '.join(layers)}")
    print(f"{args.def_file}: die {die_size[0] / units} x {die_size[1] / units} um, {len(def_pins)} pins")
    if failures:
        print("\n".join(f"FAIL {failure}" for failure in failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
