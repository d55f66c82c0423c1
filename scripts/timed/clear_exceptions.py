#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clear_exceptions.py    Exceptions of the clock gates held in core reset
# ------------------------------------------------------------------------------
"""Write the clear query's exceptions from the netlist and the spare cell record.

Each clock gate that the core reset holds closed has an AND cell in front of
its GATE pin, built from spares: a mux2 (A0 tied low, A1 the old enable, S
the core reset, X to GATE) or a nand2 (the old enable and the core reset)
followed by an inverter, with spare buffers where the wires are long. The
record names the spares by purpose, such as "channel_b_control enable mux".
Every AND cell must match one of these forms, and the gates reached must be
exactly those that the patterns name.
"""

import argparse
import collections
import fnmatch
import re
import sys

REASON = 'held closed by the core reset from the edge after the clear'


# ==============================================================================
# Liberty and netlist
# ==============================================================================

def read_directions(paths):
    """Pin directions by cell, from the Liberty files."""
    directions = collections.defaultdict(dict)
    token = re.compile(r'\b(cell|pin|bus|direction)\s*(?:\(\s*"?([\w\[\]]+)"?\s*\)|:\s*"?(\w+)"?)')
    for path in paths:
        cell = pin = None
        with open(path) as stream:
            for match in token.finditer(stream.read()):
                kind, name, value = match.groups()
                if kind == 'cell' and name:
                    cell, pin = name, None
                elif kind in ('pin', 'bus') and name:
                    pin = name
                elif kind == 'direction' and value and cell and pin:
                    directions[cell][pin] = value
    return directions


def plain(name):
    return name.strip().lstrip('\\').strip()


def read_netlist(path):
    """Instances as name: (cell, {pin: net}), nets as net: [(instance, pin)],
    and the input ports."""
    with open(path) as stream:
        text = stream.read()
    instances = {}
    nets = collections.defaultdict(list)
    inputs = set()
    statement = re.compile(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
    for part in text.split(';'):
        declaration = re.match(r'\s*input\s+(.*)$', part, re.S)
        if declaration:
            inputs.update(plain(name) for name in re.sub(r'\[[^\]]*\]', ' ', declaration.group(1)).split(','))
            continue
        match = statement.match(part)
        if not match or match.group(1) in ('module', 'wire', 'output', 'input', 'inout'):
            continue
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, value in connection.findall(body):
            value = value.strip()
            if value.startswith('{'):
                bits = [plain(bit) for bit in value[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            elif value:
                pins[pin] = plain(value)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            nets[net].append((name, pin))
    return instances, nets, inputs


class Netlist:
    def __init__(self, netlist, liberty):
        self.instances, self.nets, self.inputs = read_netlist(netlist)
        self.directions = read_directions(liberty)

    def cell(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def direction(self, instance, pin):
        return self.directions.get(self.cell(instance), {}).get(pin.split('[')[0])

    def driver(self, net):
        for instance, pin in self.nets.get(net, ()):
            if self.direction(instance, pin) == 'output':
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, ())
                if self.direction(instance, pin) == 'input']

    def is_buffer(self, instance):
        return re.match(r'sg13g2_(buf|dlygate)', self.cell(instance)) is not None

    def source(self, net):
        """First driver of a net that is not a buffer, or None at a port."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or not self.is_buffer(driver[0]):
                return driver
            net = self.net(driver[0], 'A')
        return None

    def sinks(self, net, buffers=None):
        """Loads of a net through buffers, and the buffers passed."""
        found = []
        todo = [net]
        while todo:
            for instance, pin in self.loads(todo.pop()):
                if self.is_buffer(instance):
                    todo.append(self.net(instance, 'X'))
                    if buffers is not None:
                        buffers.add(instance)
                else:
                    found.append((instance, pin))
        return found

    def buffers_behind(self, net):
        """Buffers that drive a net in a chain."""
        found = set()
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or not self.is_buffer(driver[0]):
                break
            found.add(driver[0])
            net = self.net(driver[0], 'A')
        return found


# ==============================================================================
# AND cells
# ==============================================================================

def check_entry(netlist, key, cells, root):
    """The exception of one gate, as (gate, AND cell, enable pin, term pin), or
    the reason why its cells do not form an AND in front of a clock gate."""
    def missing(instance):
        return instance not in netlist.instances

    def is_term(net):
        return netlist.source(net) == (root, 'X')

    unknown = [kind for kind in cells if kind not in ('mux', 'nand', 'inverter', 'buffer')]
    if unknown:
        return f'unknown spare kind {unknown[0]}'
    and_kind = [kind for kind in cells if kind in ('mux', 'nand')]
    if len(and_kind) != 1 or len(cells[and_kind[0]]) != 1:
        return f'expected one mux or one nand, found {sorted((k, len(v)) for k, v in cells.items())}'
    kind = and_kind[0]
    instance = cells[kind][0]
    if missing(instance):
        return f'{instance} is not in the netlist'
    cell = netlist.cell(instance)

    if kind == 'mux':
        if 'inverter' in cells:
            return f'a mux with an inverter ({", ".join(cells["inverter"])})'
        if not cell.startswith('sg13g2_mux2_'):
            return f'{instance} is a {cell}, not a mux2'
        tie = netlist.driver(netlist.net(instance, 'A0'))
        if tie is None or not netlist.cell(tie[0]).startswith('sg13g2_tielo'):
            return f'A0 of {instance} is not tied low'
        enable_pin, term_pin, output = 'A1', 'S', netlist.net(instance, 'X')
        if not is_term(netlist.net(instance, 'S')):
            return f'S of {instance} is not the core reset'
    else:
        if not cell.startswith('sg13g2_nand2_'):
            return f'{instance} is a {cell}, not a nand2'
        if len(cells.get('inverter', ())) != 1:
            return f'a nand with {len(cells.get("inverter", ()))} inverters'
        terms = [pin for pin in ('A', 'B') if is_term(netlist.net(instance, pin))]
        if len(terms) != 1:
            return f'{len(terms)} inputs of {instance} are the core reset'
        term_pin = terms[0]
        enable_pin = 'B' if term_pin == 'A' else 'A'
        inverter = cells['inverter'][0]
        if missing(inverter):
            return f'{inverter} is not in the netlist'
        if not netlist.cell(inverter).startswith('sg13g2_inv_'):
            return f'{inverter} is a {netlist.cell(inverter)}, not an inverter'
        if netlist.sinks(netlist.net(instance, 'Y')) != [(inverter, 'A')]:
            return f'{instance} does not drive {inverter} alone'
        output = netlist.net(inverter, 'Y')

    enable = netlist.net(instance, enable_pin)
    if enable is None or is_term(enable):
        return f'{enable_pin} of {instance} does not carry an enable'
    driver = netlist.driver(enable)
    if driver is not None and netlist.cell(driver[0]).startswith('sg13g2_tie'):
        return f'{enable_pin} of {instance} is tied'
    buffers = netlist.buffers_behind(enable)
    sinks = netlist.sinks(output, buffers)
    if len(sinks) != 1 or sinks[0][1] != 'GATE' or not netlist.cell(sinks[0][0]).startswith('sg13g2_slgcp'):
        return f'{key} does not drive the GATE pin of one clock gate alone ({len(sinks)} loads)'
    for buffer in cells.get('buffer', ()):
        if buffer not in buffers:
            return f'{buffer} is not a buffer of the enable in front of {instance} or behind it'
    return sinks[0][0], instance, enable_pin, term_pin


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--record', required=True, help='spare cell record: purpose, instance, distance')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--root', default='u_core.u_core_reset.u_bypass.u_cell',
                        help='test mux whose output is the core reset net')
    parser.add_argument('--gates', nargs='+', required=True, help='patterns of the gates held closed')
    parser.add_argument('--count', type=int, required=True, help='number of gates held closed')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    if args.root not in netlist.instances:
        sys.exit(f'{args.netlist}: no core reset mux {args.root}')

    # Spares of each gate, by purpose
    spares = collections.OrderedDict()
    with open(args.record) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                sys.exit(f'{args.record}:{number}: expected purpose, instance and distance')
            match = re.fullmatch(r'(\S+) enable (\w+)', fields[0])
            if match:
                spares.setdefault(match.group(1), collections.defaultdict(list))[match.group(2)].append(fields[1])

    errors = []
    entries = []
    by_gate = {}
    for key, cells in spares.items():
        result = check_entry(netlist, key, cells, args.root)
        if isinstance(result, str):
            errors.append(f'{key}: {result}')
            continue
        gate = result[0]
        if gate in by_gate:
            errors.append(f'{key}: {gate} already held by {by_gate[gate]}')
            continue
        by_gate[gate] = key
        entries.append(result)
        print(f'{key:<20} {result[1]:<16} {gate}')

    expected = sorted(name for name, (cell, _) in netlist.instances.items()
                      if cell.startswith('sg13g2_slgcp') and any(fnmatch.fnmatchcase(name, p) for p in args.gates))
    for gate in expected:
        if gate not in by_gate:
            errors.append(f'{gate}: no AND cell in the record')
    for gate in by_gate:
        if gate not in expected:
            errors.append(f'{gate}: held by {by_gate[gate]}, but not a gate of the patterns')
    if len(expected) != args.count:
        errors.append(f'the patterns name {len(expected)} clock gates, expected {args.count}')
    if errors:
        for error in errors:
            print(f'{args.record}: {error}', file=sys.stderr)
        return 1

    with open(args.output, 'w') as stream:
        stream.write('# gate\tAND cell\tenable pin\tterm pin\treason\n')
        for gate, instance, enable_pin, term_pin in sorted(entries):
            stream.write(f'{gate}\t{instance}\t{enable_pin}\t{term_pin}\t{REASON}\n')
    kinds = collections.Counter(netlist.cell(instance).split('_')[1] for _, instance, _, _ in entries)
    print(f'{args.output}: {len(entries)} clock gates, '
          + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
