# ------------------------------------------------------------------------------
# netlist.py    Reader of flat gate-level netlists and cell LEF
# ------------------------------------------------------------------------------

import re


class ParseError(Exception):
    pass


# ==============================================================================
# LEF pin directions
# ==============================================================================

def read_lef_pins(paths):
    """Pin directions of every macro, as {macro: {pin: direction}}."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro and len(words) == 2:
                    pin = words[1]
                    cells[macro][pin] = None
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


# ==============================================================================
# Verilog
# ==============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.X | re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Netlist:
    """One flat module: ports, nets, and instances with their pin nets."""

    def __init__(self):
        self.name = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}      # name -> (cell, {pin: [net or None]})
        self.aliases = {}        # net -> net of an assign


def read_verilog(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    netlist = Netlist()
    index = 0

    def peek():
        return stream[index] if index < len(stream) else (None, None, None)

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError("unexpected end of file")
        kind, value, line = stream[index]
        if expected is not None and value != expected:
            raise ParseError(f"line {line}: expected '{expected}', found '{value}'")
        index += 1
        return kind, value, line

    def bit_names(name):
        kind, value, line = peek()
        if value == "[":
            take("[")
            _, first, _ = take()
            if peek()[1] == ":":
                take(":")
                _, last, _ = take()
                take("]")
                low, high = sorted((int(first), int(last)))
                return [f"{name}[{bit}]" for bit in range(low, high + 1)]
            take("]")
            return [f"{name}[{first}]"]
        return [name]

    def net_reference():
        kind, value, line = take()
        if kind == "constant":
            return [None]
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: expected a net, found '{value}'")
        return bit_names(value)

    def expression():
        if peek()[1] == "{":
            take("{")
            nets = []
            while True:
                nets.extend(net_reference())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return nets
        if peek()[1] == ")":
            return []
        return net_reference()

    take("module")
    netlist.name = take()[1]
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")

    while True:
        kind, value, line = take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = (min(high, low), max(high, low))
            while True:
                name = take()[1]
                names = [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)] if width else [name]
                if value == "input":
                    netlist.inputs.update(names)
                elif value == "output":
                    netlist.outputs.update(names)
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif value == "assign":
            left = net_reference()
            take("=")
            right = net_reference()
            take(";")
            if len(left) != 1 or len(right) != 1:
                raise ParseError(f"line {line}: assign of more than one bit")
            netlist.aliases[left[0]] = right[0]
        elif kind in ("name", "escaped"):
            cell = value
            instance = take()[1]
            pins = {}
            take("(")
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if instance in netlist.instances:
                raise ParseError(f"line {line}: instance {instance} repeated")
            netlist.instances[instance] = (cell, pins)
        else:
            raise ParseError(f"line {line}: cannot read a statement starting '{value}'")

    if index != len(stream):
        raise ParseError(f"line {stream[index][2]}: text after endmodule")
    return netlist
