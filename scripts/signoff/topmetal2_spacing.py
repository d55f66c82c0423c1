#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# topmetal2_spacing.py    Spacing of wide TopMetal2 lines (TM2.bR)
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

LAYER    = "TopMetal2"
GDS_LAYER = (134, 0)


class ParseError(Exception):
    pass


# ==============================================================================
# LEF: TopMetal2 shapes of cells and vias
# ==============================================================================

def read_lef(paths, units):
    """TopMetal2 rectangles of each macro and via, and macro sizes, in DEF units."""
    macros, vias, widths = {}, {}, {}
    for path in paths:
        block = name = layer = None
        layer_name = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if block is None:
                    keyword = words[0].upper()
                    if keyword in ("MACRO", "VIA") and len(words) >= 2 and ";" not in words:
                        block, name, layer = keyword, words[1], None
                        entry = {"size": (0, 0), "rects": []}
                        (macros if block == "MACRO" else vias)[name] = entry
                    elif keyword == "LAYER" and len(words) == 2 and ";" not in words:
                        block, name = "LAYER", words[1]
                    continue
                if words[0] == "END" and len(words) >= 2 and words[1] == name:
                    block = name = None
                    continue
                if block == "LAYER":
                    if words[0] == "WIDTH":
                        widths[name] = round(float(words[1]) * units)
                    continue
                if words[0] == "SIZE" and block == "MACRO":
                    entry["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer == LAYER:
                    values = [word for word in words[1:] if word not in (";", "MASK")]
                    if len(values) != 4:
                        raise ParseError(f"{path}:{number}: cannot read rectangle")
                    entry["rects"].append(tuple(round(float(value) * units) for value in values))
                elif words[0] == "POLYGON" and layer == LAYER:
                    raise ParseError(f"{path}:{number}: TopMetal2 polygons are not read")
    return macros, vias, widths


# ==============================================================================
# DEF
# ==============================================================================

def transform(rect, location, orientation, size):
    """A macro rectangle placed at location with a DEF orientation."""
    width, height = size
    x, y = location
    corners = []
    for lx, ly in ((rect[0], rect[1]), (rect[2], rect[3])):
        mapped = {
            "N":  (lx, ly),
            "S":  (width - lx, height - ly),
            "FN": (width - lx, ly),
            "FS": (lx, height - ly),
            "W":  (height - ly, lx),
            "E":  (ly, width - lx),
            "FW": (ly, lx),
            "FE": (height - ly, width - lx),
        }.get(orientation)
        if mapped is None:
            raise ParseError(f"orientation {orientation}")
        corners.append((x + mapped[0], y + mapped[1]))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def via_rule_shape(words):
    """TopMetal2 rectangle of a DEF via generated from a via rule, centred."""
    text = " ".join(words)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if LAYER not in (layers.group(1), layers.group(3)):
        return []
    cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
    spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
    enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
    if "+ ORIGIN" in text or "+ OFFSET" in text or "+ PATTERN" in text:
        raise ParseError(f"via {words[1]}: origin, offset or pattern not read")
    ex, ey = enclosure[0:2] if layers.group(1) == LAYER else enclosure[2:4]
    half_x = (columns * cut[0] + (columns - 1) * spacing[0]) // 2 + ex
    half_y = (rows * cut[1] + (rows - 1) * spacing[1]) // 2 + ey
    return [(-half_x, -half_y, half_x, half_y)]


def statements(handle, first_number):
    words = []
    start = first_number
    for number, line in enumerate(handle, first_number):
        stripped = line.split()
        if not words:
            start = number
        if stripped[:1] == ["END"]:
            if words:
                raise ParseError(f"line {start}: statement not ended before END")
            return stripped, number
        words.extend(stripped)
        if words and words[-1] == ";":
            yield words, start
            words = []
    raise ParseError("end of file inside a section")


def routing(words, position, special, state):
    """Shapes of one ROUTED, FIXED, COVER or SHIELD clause, from position to its end."""
    shapes = []
    layer = width = None
    last = None
    index = position
    while index < len(words):
        word = words[index]
        if word == ";":
            return shapes, index
        if word == "+":
            keyword = words[index + 1]
            if keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                return shapes, index
            return shapes, index
        if word == "NEW" or index == position:
            if word == "NEW":
                index += 1
            layer = words[index]
            index += 1
            width = state["widths"].get(layer, 0)
            if special:
                width = int(words[index])
                index += 1
            last = None
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1 if word == "TAPER" else 5
            continue
        if word in ("TAPERRULE", "MASK", "STYLE"):
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ParseError(f"point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer == LAYER:
                extension = 0 if special else width // 2
                half = width // 2
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if x1 == x2:
                    shapes.append((x1 - half, y1 - extension, x1 + half, y2 + extension))
                elif y1 == y2:
                    shapes.append((x1 - extension, y1 - half, x2 + extension, y1 + half))
                else:
                    raise ParseError("diagonal TopMetal2 wire")
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            values = [int(v) for v in words[index + 2:index + 6]]
            if layer == LAYER:
                shapes.append((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            index += 7
            continue
        if word == "DO":
            raise ParseError("via arrays (DO ... BY) are not read")
        if word in state["via_shapes"]:
            for rect in state["via_shapes"][word]:
                shapes.append((last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]))
            index += 1
            continue
        raise ParseError(f"unknown word '{word}' in routing")
    raise ParseError("routing without ';'")


def read_def(path, lef_paths):
    region = db.Region()
    counts = {"wires": 0, "vias": 0, "pins": 0, "cells": 0}
    with open(path) as handle:
        units = None
        state = {"via_shapes": {}, "widths": {}}
        macros = None
        number = 0
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "UNITS":
                units = int(words[3])
                macros, lef_vias, state["widths"] = read_lef(lef_paths, units)
                state["via_shapes"] = {name: entry["rects"] for name, entry in lef_vias.items()}
                continue
            if words[0] not in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                continue
            if macros is None:
                raise ParseError(f"line {number}: {words[0]} before UNITS")
            section = words[0]
            generator = statements(handle, number + 1)
            for statement, start in generator:
                try:
                    shapes = section_shapes(section, statement, state, macros, counts)
                except (ParseError, ValueError, IndexError, AttributeError) as error:
                    raise ParseError(f"line {start}: {section}: {error}")
                for rect in shapes:
                    region.insert(db.Box(*rect))
    if units is None:
        raise ParseError("no UNITS")
    return region, units, counts


def section_shapes(section, words, state, macros, counts):
    shapes = []
    if words[0] != "-":
        raise ParseError(f"statement starts with '{words[0]}'")
    if section == "VIAS":
        if "+ VIARULE" in " ".join(words):
            state["via_shapes"][words[1]] = via_rule_shape(words)
        else:
            rects = []
            text = " ".join(words)
            for match in re.finditer(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                if match.group(1) == LAYER:
                    rects.append(tuple(int(v) for v in match.group(2, 3, 4, 5)))
            if "+ POLYGON" in text and LAYER in text:
                raise ParseError("TopMetal2 polygons in vias are not read")
            state["via_shapes"][words[1]] = rects
        return []
    if section == "COMPONENTS":
        master = words[2]
        if master not in macros:
            raise ParseError(f"cell {master} is in no LEF")
        text = " ".join(words)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not place:
            return []
        for rect in macros[master]["rects"]:
            shapes.append(transform(rect, (int(place.group(1)), int(place.group(2))), place.group(3),
                                    macros[master]["size"]))
        counts["cells"] += bool(macros[master]["rects"])
        return shapes
    if section == "PINS":
        text = " ".join(words)
        for port in re.split(r"\+ PORT", text):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for match in re.finditer(r"\+ LAYER (\S+) (?:\+ MASK \d+ )?(?:\+ SPACING \d+ )?(?:\+ DESIGNRULEWIDTH \d+ )?"
                                     r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if match.group(1) != LAYER:
                    continue
                if not place:
                    raise ParseError("TopMetal2 pin without placement")
                rect = tuple(int(v) for v in match.group(2, 3, 4, 5))
                size = (0, 0)
                local = transform(rect, (0, 0), place.group(3), size)
                shapes.append((local[0] + int(place.group(1)), local[1] + int(place.group(2)),
                               local[2] + int(place.group(1)), local[3] + int(place.group(2))))
                counts["pins"] += 1
            if "+ POLYGON" in port and LAYER in port:
                raise ParseError("TopMetal2 pin polygons are not read")
        return shapes

    # Nets: connections, then clauses
    special = section == "SPECIALNETS"
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word != "+":
            raise ParseError(f"unexpected '{word}'")
        keyword = words[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            start = index + 2 + (1 if keyword == "SHIELD" else 0)
            found, index = routing(words, start, special, state)
            counts["wires"] += len(found)
            shapes.extend(found)
        elif keyword == "RECT" or keyword == "POLYGON":
            if words[index + 2] == LAYER:
                if keyword == "POLYGON":
                    raise ParseError("TopMetal2 polygons are not read")
                values = [int(v) for v in words[index + 4:index + 10] if v not in ("(", ")")]
                shapes.append(tuple(values))
            index = words.index(")", words.index(")", index) + 1) + 1 if keyword == "RECT" else \
                next(i for i in range(index + 2, len(words)) if words[i] in ("+", ";"))
        elif keyword in ("USE", "SOURCE", "PATTERN", "WEIGHT", "VOLTAGE", "FIXEDBUMP", "ESTCAP",
                         "ORIGINAL", "NONDEFAULTRULE", "SHIELDNET", "FREQUENCY"):
            index += 2 if keyword == "FIXEDBUMP" else 3
        elif keyword == "PROPERTY":
            index = next(i for i in range(index + 2, len(words)) if words[i] in ("+", ";"))
        else:
            raise ParseError(f"unknown clause + {keyword}")
    return shapes


# ==============================================================================
# Check
# ==============================================================================

def check(region, units, wide, spacing, run):
    """Edge pairs closer than spacing over a run longer than run, beside a wide line."""
    merged = region.merged()
    half = round(wide * units / 2) + 1
    wide_lines = merged.sized(-half).sized(half) & merged
    pairs = merged.space_check(round(spacing * units), False, db.Metrics.Projection, None,
                               round(run * units) + 1, None)
    violations = [pair for pair in pairs.each()
                  if not wide_lines.interacting(db.Edges([pair.first, pair.second])).is_empty()]
    return merged, wide_lines, violations


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--gds")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--wide-um", type=float, required=True)
    parser.add_argument("--spacing-um", type=float, required=True)
    parser.add_argument("--run-um", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        if args.def_file:
            region, units, counts = read_def(args.def_file, args.lef)
            source_text = f"def     {args.def_file}  ({counts['wires']} wire and via shapes, {counts['pins']} pins, " \
                          f"{counts['cells']} cells with TopMetal2)"
        else:
            layout = db.Layout()
            layout.read(args.gds)
            top = layout.top_cell()
            index = layout.find_layer(*GDS_LAYER)
            if index is None:
                raise ParseError(f"no layer {GDS_LAYER[0]}/{GDS_LAYER[1]} in {args.gds}")
            units = round(1.0 / layout.dbu)
            region = db.Region(top.begin_shapes_rec(index))
            source_text = f"gds     {args.gds}  (top cell {top.name})"
    except (OSError, RuntimeError, ParseError) as error:
        print(f"TopMetal2: {error}", file=sys.stderr)
        return 1

    if region.is_empty():
        print("TopMetal2: no TopMetal2 shapes found", file=sys.stderr)
        return 1
    merged, wide_lines, violations = check(region, units, args.wide_um, args.spacing_um, args.run_um)

    lines = [source_text,
             f"rule    space >= {args.spacing_um} um where one line is wider than {args.wide_um} um "
             f"and the run exceeds {args.run_um} um",
             f"shapes  {region.count()} drawn, {merged.count()} merged, {wide_lines.count()} wide parts"]
    for pair in violations[:20]:
        box = pair.bbox()
        lines.append(f"  space {pair.distance() / units:.3f} um at ({box.left / units:.2f} {box.bottom / units:.2f}) "
                     f"to ({box.right / units:.2f} {box.top / units:.2f})")
    lines.append(f"FAIL: {len(violations)} violations" if violations else "PASS")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not violations else 1


if __name__ == "__main__":
    sys.exit(main())
