#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_slacks.py    Timing model against flat timing, port by port
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def read_table(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
        port, direction, *values = words
        table[port] = (direction, [None if value == "-" else float(value) for value in values])
    if not table:
        sys.exit(f"{path}: no ports")
    return table


# Ports bounded by set_max_delay -ignore_clock_latency (the resets). The
# model's recovery arcs hold the clock latency, which that bound leaves out.
def unlatched_ports(sdc_path):
    text = open(sdc_path).read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "-to" not in line:
            ports.update(re.findall(r"get_ports \{([^}]+)\}", line))
    return ports


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    unlatched = unlatched_ports(args.sdc)

    faults = []
    lines = []
    compared = {"input": 0, "output": 0}
    worst = 0.0
    for port in sorted(set(flat) | set(model), key=natural):
        if port not in flat or port not in model:
            faults.append(f"{port}: only in the {'flat design' if port in flat else 'model'}")
            continue
        direction, flat_values = flat[port]
        if model[port][0] != direction:
            faults.append(f"{port}: {direction} in the flat design, {model[port][0]} in the model")
            continue
        model_values = model[port][1]
        figures = [flat_values[2], model_values[2], flat_values[3], model_values[3]]
        if port in unlatched:
            lines.append(row(port, direction, figures, None, "not compared, the bound ignores clock latency"))
            continue

        # The model is held to flat timing without the common clock path
        # credit, which no model can carry.
        differences = []
        for flat_value, model_value, name in ((figures[0], figures[1], "setup"), (figures[2], figures[3], "hold")):
            if (flat_value is None) != (model_value is None):
                faults.append(f"{port}: {name} slack only in the "
                              f"{'flat design' if flat_value is not None else 'model'}")
            elif flat_value is not None:
                differences.append(model_value - flat_value)
        if not differences:
            lines.append(row(port, direction, figures, None, "no timed path"))
            continue
        compared[direction] += 1
        largest = max(differences, key=abs)
        worst = max(worst, abs(largest))
        if abs(largest) > args.tolerance:
            faults.append(f"{port}: model differs from flat timing by {largest:+.4f} ns")
        credit = [abs(flat_values[i] - flat_values[i + 2]) for i in (0, 1) if flat_values[i] is not None]
        note = f"common clock credit {max(credit):.4f}" if credit and max(credit) > 0.0005 else ""
        lines.append(row(port, direction, figures, largest, note))

    if compared["input"] == 0 or compared["output"] == 0:
        faults.append(f"no timed {'input' if compared['input'] == 0 else 'output'} port to compare")

    print(f"Timing model against flat timing at {args.corner}, slack in ns without common clock credit")
    print(f"{'port':<14} {'dir':<6} {'setup flat':>10} {'model':>9} {'hold flat':>10} {'model':>9} "
          f"{'difference':>10}  note")
    print("\n".join(lines))
    print(f"compared {compared['input']} inputs and {compared['output']} outputs, "
          f"largest difference {worst:.4f} ns against {args.tolerance:.4f} ns")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        sys.exit(1)
    print("PASS")


def row(port, direction, figures, difference, note):
    text = ["-" if value is None else f"{value:.4f}" for value in figures]
    change = "-" if difference is None else f"{difference:+.4f}"
    return (f"{port:<14} {direction:<6} {text[0]:>10} {text[1]:>9} {text[2]:>10} {text[3]:>9} "
            f"{change:>10}  {note}").rstrip()


if __name__ == "__main__":
    main()
