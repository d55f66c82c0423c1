#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_paths.py    Tables of the paths through the change
# ------------------------------------------------------------------------------

import argparse
import os
import sys

MODES = ("func", "shift", "bist")


def read_run(path):
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise SystemExit(f"{path}: unreadable line '{line.strip()}'")
        name, state, slack, start, end = fields
        rows[name] = (state, None if slack == "-" else float(slack), start, end)
    if "*" not in rows:
        raise SystemExit(f"{path}: no worst path")
    return rows


def worst(runs, layout, corner, net):
    """Least slack through a net over the modes, with its mode."""
    best = None
    for mode in MODES:
        state, slack, start, end = runs[(layout, mode, corner)].get(net, ("absent", None, "", ""))
        if slack is not None and (best is None or slack < best[0]):
            best = (slack, mode, start, end)
    return best


def cell(value):
    return "-" if value is None else f"{value[0]:+.3f} ({value[1]})"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder of the timing runs")
    parser.add_argument("--gates", required=True, help="gates of the change with their input and output nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    runs = {}
    for layout in ("before", "after"):
        for mode in MODES:
            for corner in ("slow", "fast"):
                runs[(layout, mode, corner)] = read_run(os.path.join(args.runs, f"{layout}_{mode}_{corner}.tsv"))

    gates = [line.rstrip("\n").split("\t") for line in open(args.gates) if line.strip()]
    if not gates or any(len(gate) != 5 for gate in gates):
        sys.exit(f"{args.gates}: five fields expected on every line")

    # A gate's paths end at the macro pins that it now drives, before and
    # after the change. A buffer's are those through the scan_en leaf that it
    # taps, and after the change through its own output too.
    rows = []
    for name, kind, source, output, loads in gates:
        if kind == "buffer":
            points = {"before": [f"net:{source}"], "after": [f"net:{source}", f"net:{output}"]}
        else:
            points = {layout: [f"pin:{pin}" for pin in loads.split(",")] for layout in ("before", "after")}
        values = []
        for corner in ("slow", "fast"):
            for layout in ("before", "after"):
                found = [worst(runs, layout, corner, point) for point in points[layout]]
                found = [value for value in found if value is not None]
                values.append(cell(min(found) if found else None))
        rows.append([name, kind, source, output] + values)
    text = "Worst slack of the paths through each change, in ns, with the mode of the path.\n\n"
    text += table(["change", "kind", "net before", "net after", "setup slow before", "setup slow after",
                   "hold fast before", "hold fast after"], rows)

    # Paths from the scan_en pad through the group buffers and gates to the
    # macro pins exist only after the change, and only mode shift times them.
    scan_rows = []
    for name, kind, source, output, loads in gates:
        if kind == "buffer":
            continue
        values = []
        for corner in ("slow", "fast"):
            found = [runs[("after", "shift", corner)].get(f"scan:{pin}", ("absent", None, "", ""))[1]
                     for pin in loads.split(",")]
            found = [value for value in found if value is not None]
            values.append(f"{min(found):+.3f}" if found else "-")
        scan_rows.append([name, loads.split("/")[-1]] + values)
    text += "\n\nWorst slack from scan_en to the macro pins of each gate in mode shift, after the change, in ns.\n\n"
    text += table(["change", "pin", "setup slow", "hold fast"], scan_rows)

    modes = []
    for mode in MODES:
        modes.append([mode] + [f"{runs[(layout, mode, corner)]['*'][1]:+.3f}"
                               for corner in ("slow", "fast") for layout in ("before", "after")])
    text += "\n\nWorst slack of each mode, in ns, on the same extraction.\n\n"
    text += table(["mode", "setup slow before", "setup slow after", "hold fast before", "hold fast after"], modes)
    with open(args.output, "w") as handle:
        handle.write(text + "\n")

    # The change must leave every path through it with positive slack.
    missed = [row[0] for row in rows if any(value.startswith("-") and value != "-" for value in (row[5], row[7]))]
    missed += [row[0] for row in scan_rows if "-" in row[2:] or any(value.startswith("-") for value in row[2:])]
    if missed:
        print(f"eco_paths: negative slack after the change through {' '.join(missed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
