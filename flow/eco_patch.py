#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist to a routed one.

Both netlists are simulated on the same random values of their common leaves (ports, register
states by register name, macro outputs). A register, output port, macro input or clock gate enable
whose function differs is an end to patch. Its new cone is copied from the resynthesized netlist
back to the first nets whose function the routed netlist already has, and those nets are used as
they are. The result is a list of edits for the layout stage.
"""

import argparse
import collections
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# nets that are nearly constant on random leaves are never matched, since a rare function (an
# address decode, say) would pass for a constant or for another rare function
ENTROPY_FLOOR = 64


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
            expression = re.sub(r'\b0\b', '0', expression)
            expression = re.sub(r'\b1\b', 'MASK', expression)
            cell['outputs'][pin] = compile(expression, pin, 'eval')
    return cells


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
    ports = {}
    aliases = {}
    instances = {}
    token = r'(\\\S+\s|[\w$.\[\]:]+)'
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
                pins[pin.group(1)] = [clean(part) for part in split_concatenation(value[1:-1])]
            else:
                pins[pin.group(1)] = [clean(value)]
        instances[name] = (master, pins)
    return ports, aliases, instances


def split_concatenation(text):
    parts = []
    for part in re.findall(r'\\\S+\s|[^,\s]+', text):
        parts.append(part)
    return parts


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return name


def constant(net):
    match = re.match(r"\d*'([bh])([0-9a-fA-F]+)$", net)
    if match:
        return MASK if int(match.group(2), 16 if match.group(1) == 'h' else 2) else 0
    return None


class Design:
    def __init__(self, path, cells, leaves, tag):
        self.tag = tag
        self.ports, self.aliases, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if cell and pin in cell['outputs']:
                        self.driver[net] = (name, pin, position)
                    else:
                        self.loads[net].append((name, pin, position))
        for target, source in self.aliases.items():
            self.loads[source].append(('=', target, 0))
        self.value = {}
        self.evaluate(leaves)

    def kind(self, name):
        master = self.instances[name][0]
        if master in self.cells:
            return self.cells[master]['kind']
        return 'macro'

    def evaluate(self, leaves):
        value = self.value
        for port, direction in self.ports.items():
            if direction == 'input':
                value[port] = leaves.port(port)
        pending = collections.deque()
        waiting = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(name)
            cell = self.cells.get(master)
            if kind == 'register':
                state = leaves.register(name)
                for pin in cell['outputs']:
                    for net in pins.get(pin, []):
                        value[net] = state if pin == 'Q' else ~state & MASK
            elif kind == 'macro':
                for pin, nets in pins.items():
                    if pin in ('rd_out',):
                        for position, net in enumerate(nets):
                            value[net] = leaves.macro(name, pin, position)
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
        """clock port and the clock gates between it and a register, outermost last"""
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

    def next_state(self, name, gates):
        pins = self.instances[name][1]
        data = self.net_value(pins['D'][0])
        enable = self.enable(gates)
        state = LEAVES.register(name)
        return (enable & data) | (~enable & state & MASK)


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


def entropy_ok(value):
    ones = bin(value).count('1')
    return ENTROPY_FLOOR <= ones <= WIDTH - ENTROPY_FLOOR


LEAVES = None


def main():
    global LEAVES
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--edits', required=True, help='edits for the layout stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    LEAVES = Leaves(arguments.seed)
    start = Design(arguments.start, cells, LEAVES, 'start')
    new = Design(arguments.new, cells, LEAVES, 'new')
    lines = []

    # the start's nets by function; clock nets and nearly constant nets are left out
    by_value = {}
    for net, value in start.value.items():
        if net in start.ports and start.ports[net] == 'output':
            continue
        if not entropy_ok(value):
            continue
        driver = start.driver.get(net)
        buffered = driver is not None and start.instances[driver[0]][0].startswith('BUF')
        if value not in by_value or (by_value[value][1] and not buffered):
            by_value[value] = (net, buffered)
    by_value = {value: entry[0] for value, entry in by_value.items()}

    # ends whose function changed
    ends = []
    new_registers = []
    for name, (master, pins) in sorted(new.instances.items()):
        kind = new.kind(name)
        if kind == 'register':
            port, gates = new.clock_path(name)
            if port is None:
                raise SystemExit('no clock port reaches %s in the new netlist' % name)
            if name not in start.instances:
                new_registers.append(name)
                continue
            start_port, start_gates = start.clock_path(name)
            if start_port != port:
                raise SystemExit('%s moved from clock %s to %s' % (name, start_port, port))
            if new.next_state(name, gates) != start.next_state(name, start_gates):
                ends.append(('register', name, gates, start_gates))
        elif kind == 'macro':
            for pin, nets in pins.items():
                if pin in ('rd_out', 'clk'):
                    continue
                for position, net in enumerate(nets):
                    old = start.instances[name][1][pin][position]
                    if new.net_value(net) != start.net_value(old):
                        ends.append(('macro', name, pin, position))
        elif kind == 'clock_gate' and not name.startswith('clockgate'):
            if name not in start.instances:
                raise SystemExit('clock gate %s is new' % name)
            if new.net_value(pins['ENA'][0]) != start.net_value(start.instances[name][1]['ENA'][0]):
                ends.append(('gate', name))
    for port, direction in sorted(new.ports.items()):
        if direction != 'output' or port.startswith('scan_out'):
            continue
        source = new.aliases.get(port, port)
        old = start.aliases.get(port, port)
        if new.net_value(source) != start.net_value(old):
            ends.append(('port', port))

    # copies of the new cone, down to nets that the start already has
    copies = {}
    new_nets = {}
    edits = []

    def implement(net):
        fixed = constant(net)
        if fixed is not None:
            return ('constant', fixed)
        value = new.net_value(net)
        if value is not None and value in by_value:
            return ('net', by_value[value])
        if net in new_nets:
            return ('net', new_nets[net])
        if net not in new.driver:
            raise SystemExit('net %s of the new netlist has no driver and no match' % net)
        name, pin, position = new.driver[net]
        kind = new.kind(name)
        if kind == 'register':
            if name in start.instances:
                raise SystemExit('register %s output has no match in the start netlist' % name)
            copy = name
        elif kind != 'logic':
            raise SystemExit('cone of %s reaches %s (%s)' % (net, name, kind))
        else:
            copy = arguments.prefix + re.sub(r'[^\w]', '_', name)
        new_net = arguments.prefix + 'net_%d' % (len(new_nets) + 1)
        new_nets[net] = new_net
        if copy not in copies:
            master, pins = new.instances[name]
            copies[copy] = (master, name)
            edits.append(('instance', copy, master))
        edits.append(('net', new_net))
        edits.append(('connect', copy, pin, new_net))
        if kind == 'logic':
            master, pins = new.instances[name]
            for input_pin in cells[master]['inputs']:
                if input_pin in pins:
                    source = implement(pins[input_pin][0])
                    edits.append(('connect', copy, input_pin, source))
        return ('net', new_net)

    # new registers first, so that cones that read them find them
    register_clock = {}
    for name in new_registers:
        master, pins = new.instances[name]
        port, gates = new.clock_path(name)
        enable = new.enable(gates)
        twin = re.sub(r'^DFFHQNx(\d)_', r'SDFHx\1_', master)
        copies[name] = (twin, name)
        edits.append(('instance', name, twin))
        net = pins['QN'][0]
        new_net = arguments.prefix + 'net_%d' % (len(new_nets) + 1)
        new_nets[net] = new_net
        edits.append(('net', new_net))
        edits.append(('connect', name, 'QN', new_net))
        register_clock[name] = (port, gates, enable)

    # clock groups of the start: registers behind the same clock port and clock enable
    groups = collections.defaultdict(list)
    for other in start.instances:
        if start.kind(other) == 'register':
            other_port, other_gates = start.clock_path(other)
            groups[(other_port, start.enable(other_gates))].append(other)

    for name in new_registers:
        master, pins = new.instances[name]
        port, gates, enable = register_clock[name]

        # a group with the same clock enable takes the data as synthesized. Failing that, the nearest register of a
        # group whose enable covers the new one lends its leaf, and the new enable goes into the data as a
        # multiplexer that holds the state; a test on random values alone would miss a rare enable such as one
        # address
        same = []
        wider = []
        for (group_port, group_enable), members in groups.items():
            if group_port != port:
                continue
            if group_enable == enable:
                same.extend(members)
            elif not enable & ~group_enable & MASK:
                wider.extend(members)
        if same:
            edits.append(('clock', name, same))
            edits.append(('connect', name, 'D', implement(pins['D'][0])))
            lines.append('new register %s %s, clocked beside %d registers of the same enable'
                         % (name, copies[name][0], len(same)))
            continue
        if not wider:
            raise SystemExit('no clock group of the start covers the enable of %s' % name)
        edits.append(('clock', name, wider))
        enables = [implement(new.instances[gate][1]['ENA'][0]) for gate in gates]
        base = arguments.prefix + re.sub(r'[^\w]', '_', name)
        while len(enables) > 1:
            both = '%s_enable_%d' % (base, len(enables))
            edits += [('instance', both, 'AND2x2_ASAP7_75t_R'), ('net', both + '_net'),
                      ('connect', both, 'Y', both + '_net'), ('connect', both, 'A', enables.pop()),
                      ('connect', both, 'B', enables.pop())]
            enables.append(('net', both + '_net'))
        held = base + '_held'
        state_net = base + '_state'
        disabled = base + '_disabled'
        edits += [('instance', state_net, 'INVx1_ASAP7_75t_R'), ('net', state_net + '_net'),
                  ('connect', state_net, 'A', ('net', new_nets[pins['QN'][0]])),
                  ('connect', state_net, 'Y', state_net + '_net'),
                  ('instance', disabled, 'INVx1_ASAP7_75t_R'), ('net', disabled + '_net'),
                  ('connect', disabled, 'A', enables[0]), ('connect', disabled, 'Y', disabled + '_net'),
                  ('instance', held, 'AO22x1_ASAP7_75t_R'), ('net', held + '_net'),
                  ('connect', held, 'Y', held + '_net'),
                  ('connect', held, 'A1', enables[0]), ('connect', held, 'A2', implement(pins['D'][0])),
                  ('connect', held, 'B1', ('net', disabled + '_net')), ('connect', held, 'B2', ('net', state_net + '_net')),
                  ('connect', name, 'D', ('net', held + '_net'))]
        lines.append('new register %s %s, clocked beside %d registers of wider enables, its own enable in the data'
                     % (name, copies[name][0], len(wider)))

    for end in ends:
        if end[0] == 'register':
            name, gates, start_gates = end[1:]
            pins = new.instances[name][1]
            if new.enable(gates) != start.enable(start_gates):
                raise SystemExit('register %s changed its clock enable' % name)
            edits.append(('reconnect', name, 'D', implement(pins['D'][0])))
            lines.append('changed register %s' % name)
        elif end[0] == 'macro':
            name, pin, position = end[1:]
            raise SystemExit('macro input %s/%s[%d] changed; bus pins are not patched' % (name, pin, position))
        elif end[0] == 'gate':
            name = end[1]
            pins = new.instances[name][1]
            edits.append(('reconnect', name, 'ENA', implement(pins['ENA'][0])))
            lines.append('changed clock gate enable %s' % name)
        elif end[0] == 'port':
            raise SystemExit('output port %s changed; ports are not patched' % end[1])

    # constants come from new tie cells next to their loads
    ties = 0
    final = []
    for edit in edits:
        if edit[0] in ('connect', 'reconnect') and isinstance(edit[3], tuple) and edit[3][0] == 'constant':
            ties += 1
            tie = arguments.prefix + 'tie_%d' % ties
            net = arguments.prefix + 'tie_net_%d' % ties
            master = 'TIEHIx1_ASAP7_75t_R' if edit[3][1] else 'TIELOx1_ASAP7_75t_R'
            final += [('instance', tie, master), ('net', net), ('connect', tie, 'H' if edit[3][1] else 'L', net)]
            final.append((edit[0], edit[1], edit[2], ('net', net)))
        else:
            final.append(edit)

    with open(arguments.edits, 'w') as handle:
        for edit in final:
            if edit[0] == 'instance':
                handle.write('eco_instance {%s} %s\n' % (edit[1], edit[2]))
            elif edit[0] == 'net':
                handle.write('eco_net %s\n' % edit[1])
            elif edit[0] in ('connect', 'reconnect'):
                target = edit[3] if isinstance(edit[3], str) else edit[3][1]
                handle.write('eco_%s {%s} %s {%s}\n' % (edit[0], edit[1], edit[2], target))
            elif edit[0] == 'clock':
                handle.write('eco_clock {%s} {%s}\n' % (edit[1], ' '.join('{%s}' % name for name in edit[2])))

    counts = collections.Counter(edit[2] for edit in final if edit[0] == 'instance')
    with open(arguments.report, 'w') as handle:
        handle.write('ends changed %d\n' % len(ends))
        handle.write('new registers %d\n' % len(new_registers))
        handle.write('cells added %d\n' % sum(counts.values()))
        handle.write('tie cells %d\n' % ties)
        for master, count in sorted(counts.items()):
            handle.write('master %s %d\n' % (master, count))
        for line in lines:
            handle.write(line + '\n')
    print(open(arguments.report).read())


if __name__ == '__main__':
    main()
