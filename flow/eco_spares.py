#!/usr/bin/env python3
"""Metal-only ECO check: the routed netlist with the spare mapping applied, against the resynthesized one.

Both netlists are simulated on the same random values of their common leaves (ports, register states by
register name, macro outputs). A spare flop stands for the RTL register that the mapping names, so it shares
that register's leaf. Every register, output port, macro input and clock gate enable of the resynthesized
netlist must then have the same function in the patched routed netlist.
"""

import argparse
import collections
import csv
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 0
            position = match.end() - 1
            for index in range(position, len(text)):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                    if depth == 0:
                        break
            body = text[position:index]
            cell = {'inputs': [], 'outputs': {}, 'kind': 'logic'}
            if re.search(r'\bff\s*\(', body):
                cell['kind'] = 'register'
            elif 'clock_gating_integrated_cell' in body:
                cell['kind'] = 'clock_gate'
            elif re.search(r'\blatch\s*\(', body):
                cell['kind'] = 'latch'
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                direction = direction.group(1) if direction else 'input'
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction == 'output':
                    cell['outputs'][pin_name] = function.group(1) if function else None
                elif direction == 'input':
                    cell['inputs'].append(pin_name)
            cells.setdefault(name, cell)
    for cell in cells.values():
        for pin, function in list(cell['outputs'].items()):
            if function is None or cell['kind'] != 'logic':
                cell['outputs'][pin] = None
                continue
            expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r'\b1\b', 'MASK', expression)
            cell['outputs'][pin] = compile(expression, pin, 'eval')
    return cells


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
    ports = {}
    aliases = {}
    instances = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output'):
            match = re.match(r'(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
            for name in match.group(5).split(','):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports['%s[%d]' % (name, bit)] = head
                else:
                    ports[name] = head
            continue
        if head == 'wire':
            continue
        if head == 'assign':
            match = re.match(r'assign\s+(.*?)\s*=\s*(.*)', statement, re.S)
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit('unparsed statement in %s: %s' % (path, statement[:120]))
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', connections, re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith('{'):
                pins[pin.group(1)] = [clean(part) for part in re.findall(r'\\\S+\s|[^,\s]+', value[1:-1])]
            else:
                pins[pin.group(1)] = [clean(value)]
        instances[name] = [master, pins]
    return ports, aliases, instances


def constant(net):
    match = re.match(r"\d*'([bh])([0-9a-fA-F]+)$", net)
    if match:
        return MASK if int(match.group(2), 16 if match.group(1) == 'h' else 2) else 0
    return None


class Leaves:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def draw(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(WIDTH)
        return self.values[key]

    def port(self, name):
        # functional mode: the scan enable is low
        if name == 'scan_en':
            return 0
        return self.draw(('port', name))

    def register(self, name):
        return self.draw(('register', name))

    def macro(self, name, pin, position):
        return self.draw(('macro', name, pin, position))


class Design:
    def __init__(self, path, cells, leaves, stands_for=None):
        self.ports, self.aliases, self.instances = read_netlist(path)
        self.cells = cells
        self.leaves = leaves
        self.stands_for = stands_for or {}
        self.value = {}

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if cell and pin in cell['outputs']:
                        self.driver[net] = (name, pin, position)
                    else:
                        self.loads[net].append((name, pin, position))
        for target, source in self.aliases.items():
            self.loads[source].append(('=', target, 0))

    def kind(self, name):
        master = self.instances[name][0]
        if master in self.cells:
            return self.cells[master]['kind']
        return 'macro'

    def register_leaf(self, name):
        return self.leaves.register(self.stands_for.get(name, name))

    def evaluate(self):
        self.index()
        value = self.value = {}
        for port, direction in self.ports.items():
            if direction == 'input':
                value[port] = self.leaves.port(port)
        pending = collections.deque()
        waiting = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(name)
            cell = self.cells.get(master)
            if kind == 'register':
                state = self.register_leaf(name)
                for pin in cell['outputs']:
                    for net in pins.get(pin, []):
                        value[net] = state if pin == 'Q' else ~state & MASK
            elif kind == 'macro':
                for pin, nets in pins.items():
                    if pin == 'rd_out':
                        for position, net in enumerate(nets):
                            value[net] = self.leaves.macro(name, pin, position)
            elif kind == 'logic' and cell:
                inputs = [net for pin in cell['inputs'] for net in pins.get(pin, [])]
                waiting[name] = len([net for net in inputs if constant(net) is None])
                if waiting[name] == 0:
                    pending.append(name)
        for net in list(value):
            self.release(net, waiting, pending)
        while pending:
            name = pending.popleft()
            master, pins = self.instances[name]
            cell = self.cells[master]
            arguments = {'MASK': MASK}
            for pin in cell['inputs']:
                nets = pins.get(pin)
                if not nets:
                    arguments[pin] = 0
                    continue
                fixed = constant(nets[0])
                arguments[pin] = fixed if fixed is not None else value.get(nets[0], 0)
            for pin, code in cell['outputs'].items():
                if pin in pins and code is not None:
                    net = pins[pin][0]
                    value[net] = eval(code, {}, arguments) & MASK
                    self.release(net, waiting, pending)
        for target, source in self.aliases.items():
            if source in value:
                value[target] = value[source]

    def release(self, net, waiting, pending):
        for name, pin, position in self.loads.get(net, []):
            if name in waiting:
                waiting[name] -= 1
                if waiting[name] == 0:
                    pending.append(name)

    def net_value(self, net):
        fixed = constant(net)
        if fixed is not None:
            return fixed
        return self.value.get(net)

    def clock_path(self, name, pin='CLK'):
        gates = []
        nets = self.instances[name][1].get(pin)
        net = nets[0] if nets else None
        while net is not None:
            if net in self.ports:
                return net, gates
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.driver:
                return None, gates
            driver = self.driver[net][0]
            master, pins = self.instances[driver]
            if self.kind(driver) == 'clock_gate':
                gates.append(driver)
                net = pins['CLK'][0]
            else:
                inputs = [pins[p][0] for p in self.cells[master]['inputs'] if p in pins]
                if len(inputs) != 1:
                    return None, gates
                net = inputs[0]
        return None, gates

    def enable(self, gates):
        result = MASK
        for gate in gates:
            result &= self.net_value(self.instances[gate][1]['ENA'][0])
        return result

    def next_state(self, name):
        port, gates = self.clock_path(name)
        pins = self.instances[name][1]
        data = self.net_value(pins['D'][0])
        if data is None:
            raise SystemExit('register %s has no value on D' % name)
        enable = self.enable(gates)
        state = self.register_leaf(name)
        return port, (enable & data) | (~enable & state & MASK)


def resolve(design, reference, new_nets):
    """a net given by name, by instance/pin of the start netlist, or a new net of the mapping"""
    if reference in new_nets:
        return reference
    if '/' in reference:
        instance, pin = reference.rsplit('/', 1)
        if instance not in design.instances or pin not in design.instances[instance][1]:
            raise SystemExit('mapping names %s, which the routed netlist lacks' % reference)
        return design.instances[instance][1][pin][0]
    if reference not in design.driver and reference not in design.loads and reference not in design.ports:
        raise SystemExit('mapping names net %s, which the routed netlist lacks' % reference)
    return reference


def read_mapping(path):
    with open(path) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith('#'))]
    return rows


def apply_mapping(design, spares, reconnects):
    """spare pins onto their nets, and existing input pins onto new nets; returns the new nets"""
    design.index()
    new_nets = set()
    for row in spares:
        for connection in row['connections'].split():
            pin, net = connection.split('=', 1)
            if net.startswith('eco2_'):
                new_nets.add(net)
    stands_for = {}
    for row in spares:
        name = row['instance']
        if name not in design.instances:
            raise SystemExit('spare %s is not in the routed netlist' % name)
        master, pins = design.instances[name]
        if not master.startswith(row['cell']):
            raise SystemExit('spare %s is a %s, the mapping says %s' % (name, master, row['cell']))
        for connection in row['connections'].split():
            pin, net = connection.split('=', 1)
            pins[pin] = [resolve(design, net, new_nets)]
        if master.startswith('SDFH'):
            stands_for[name] = row['signal']
    for row in reconnects:
        instance, pin = row['pin'].rsplit('/', 1)
        if instance not in design.instances or pin not in design.instances[instance][1]:
            raise SystemExit('reconnection names %s, which the routed netlist lacks' % row['pin'])
        old = design.instances[instance][1][pin][0]
        if old != resolve(design, row['from'], new_nets):
            raise SystemExit('%s is on %s, not on %s' % (row['pin'], old, row['from']))
        design.instances[instance][1][pin] = [resolve(design, row['to'], new_nets)]
    design.stands_for = stands_for
    return new_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--spares', required=True, help='one spare a line: instance, cell, signal, connections')
    parser.add_argument('--reconnect', required=True, help='existing pins moved onto new nets')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    leaves = Leaves(arguments.seed)
    start = Design(arguments.start, cells, leaves)
    new = Design(arguments.new, cells, leaves)
    spares = read_mapping(arguments.spares)
    reconnects = read_mapping(arguments.reconnect)
    apply_mapping(start, spares, reconnects)

    # a spare flop takes the leaf of the register that it implements, named as synthesis names it
    registers = {name.split('$')[0]: name for name in new.instances if new.kind(name) == 'register'}
    for name, signal in list(start.stands_for.items()):
        if signal not in registers:
            raise SystemExit('spare %s implements %s, which the resynthesized netlist lacks' % (name, signal))
        start.stands_for[name] = registers[signal]
    start.evaluate()
    new.evaluate()
    by_signal = {signal: name for name, signal in start.stands_for.items()}

    lines = []
    failures = 0
    compared = 0
    for name, (master, pins) in sorted(new.instances.items()):
        kind = new.kind(name)
        if kind == 'register':
            twin = by_signal.get(name, name)
            if twin not in start.instances:
                lines.append('missing register %s' % name)
                failures += 1
                continue
            port, state = new.next_state(name)
            start_port, start_state = start.next_state(twin)
            compared += 1
            if port != start_port:
                lines.append('clock differs %s: %s against %s' % (name, start_port, port))
                failures += 1
            elif state != start_state:
                lines.append('next state differs %s (%s), in %d of %d draws' % (
                    name, twin, bin(state ^ start_state).count('1'), WIDTH))
                failures += 1
        elif kind == 'macro':
            for pin, nets in pins.items():
                if pin in ('rd_out', 'clk'):
                    continue
                for position, net in enumerate(nets):
                    old = start.instances[name][1][pin][position]
                    compared += 1
                    if new.net_value(net) != start.net_value(old):
                        lines.append('macro input differs %s/%s[%d]' % (name, pin, position))
                        failures += 1
    for port, direction in sorted(new.ports.items()):
        if direction != 'output' or port.startswith('scan_out'):
            continue
        compared += 1
        if new.net_value(new.aliases.get(port, port)) != start.net_value(start.aliases.get(port, port)):
            lines.append('output differs %s' % port)
            failures += 1

    counts = collections.Counter(start.instances[row['instance']][0] for row in spares)
    with open(arguments.report, 'w') as handle:
        handle.write('spares used %d\n' % len(spares))
        for master, count in sorted(counts.items()):
            handle.write('spare %s %d\n' % (master, count))
        handle.write('pins reconnected %d\n' % len(reconnects))
        handle.write('ends compared %d\n' % compared)
        handle.write('ends differing %d\n' % failures)
        for line in lines:
            handle.write(line + '\n')
    print(open(arguments.report).read(), end='')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
