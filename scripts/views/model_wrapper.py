#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_wrapper.py    Top module around the chip's timing model
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                body, re.M):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        sys.exit(f"{path}: module {module} declares no ports")
    return ports


def bits(ports):
    expanded = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            expanded[name] = direction
            continue
        step = -1 if msb >= lsb else 1
        for index in range(msb, lsb + step, step):
            expanded[f"{name}[{index}]"] = direction
    return expanded


def liberty_pins(path, cell):
    text = open(path).read()
    start = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
    if not start:
        sys.exit(f"{path}: no cell {cell}")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[start.end():]):
        pins[match.group(1)] = match.group(2)
    if not pins:
        sys.exit(f"{path}: cell {cell} has no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = {name: value for name, value in netlist_ports(args.netlist, args.cell).items() if value[0] != "inout"}
    netlist_bits = bits(ports)
    model_pins = liberty_pins(args.liberty, args.cell)

    # Every port of the netlist must be a pin of the model, in the same direction.
    faults = []
    for name in sorted(set(netlist_bits) | set(model_pins)):
        if name not in model_pins:
            faults.append(f"port {name} of the netlist is missing from the model")
        elif name not in netlist_bits:
            faults.append(f"pin {name} of the model is not a port of the netlist")
        elif netlist_bits[name] != model_pins[name]:
            faults.append(f"{name}: {netlist_bits[name]} in the netlist, {model_pins[name]} in the model")
    if faults:
        sys.exit("\n".join(faults))

    lines = [f"module {args.top} ({', '.join(ports)});"]
    for name, (direction, msb, lsb) in ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = [f"    .{name}({name})" for name in ports]
    lines.append(f"  {args.cell} u_chip (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(netlist_bits)} pins of {args.cell} match the netlist's ports")


if __name__ == "__main__":
    main()
