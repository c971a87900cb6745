#!/usr/bin/env python3
"""Register-by-register difference of two synthesized netlists, and the patch that turns the
routed database of the first into the second.

    netlist_diff.py OLD.v NEW.v PATCH.json REPORT.txt LIBERTY...

Registers are matched by instance name, which synthesis takes from the RTL. Both netlists are
simulated under one bit-parallel stimulus from the registers, SRAM outputs and input ports, and a
register whose input pins keep their values in every pattern counts as unchanged. Flat synthesis
gives unchanged logic new gates, so the cones are compared by value, not by structure. The patch
holds the new registers, the cone gates to copy and the pins to reconnect. A cone net whose value
and support an old gate's output already has is taken from that gate in the database. The
selection rests on simulation; sign-off's equivalence check proves the patched database.
"""
import hashlib
import json
import random
import re
import sys


# Liberty: output pins, sequential cells and buffers
def read_liberty(paths):
    outputs = {}
    sequential = set()
    buffers = set()
    functions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r'[{}]').search(text, position)
                if brace is None:
                    raise SystemExit(f'{path}: cell {name} is not closed')
                depth += 1 if brace.group() == '{' else -1
                position = brace.end()
            body = text[start:position]
            if re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body) or 'clock_gating_integrated_cell' in body \
                    or 'memory' in body:
                sequential.add(name)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                direction = re.compile(r'direction\s*:\s*"?(\w+)"?').search(body, pin.end())
                function = re.compile(r'function\s*:\s*"([^"]*)"').search(body, pin.end())
                next_pin = re.compile(r'\bpin\s*\(').search(body, pin.end())
                limit = next_pin.start() if next_pin else len(body)
                pins[pin.group(1)] = (direction.group(1) if direction and direction.start() < limit else None,
                                      function.group(1).strip() if function and function.start() < limit else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.compile(r'direction\s*:\s*"?(\w+)"?').search(body, bus.end())
                pins[bus.group(1)] = (direction.group(1) if direction else None, None)
            outputs[name] = {pin for pin, (direction, _) in pins.items() if direction == 'output'}
            for pin, (direction, function) in pins.items():
                if direction == 'output' and function is not None:
                    functions[(name, pin)] = compile_function(function)
            inputs = [pin for pin, (direction, _) in pins.items() if direction == 'input']
            out = [pin for pin in outputs[name]]
            if len(inputs) == 1 and len(out) == 1 and pins[out[0]][1] in (inputs[0], f'({inputs[0]})'):
                buffers.add(name)
    return outputs, sequential, buffers, functions


def compile_function(text):
    """A Liberty function as Python over bit-parallel integers: ! not, * and, + or, ^ xor."""
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)))
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r"[^\w\s~&|^()]", expression):
        raise SystemExit(f'Liberty function not understood: {text}')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'values["\1"]', expression)
    return names, eval(f'lambda values: ({expression})')


# Netlist: the one flat module that write_verilog gives
TOKEN = re.compile(r"\\(\S+)\s|(\d+)'([bh])([0-9a-fA-FxXzZ]+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|([{},])")


def bits(expression):
    """Bits of a connection, most significant first: net names or '0'/'1'."""
    result = []
    for escaped, width, base, value, plain, punctuation in TOKEN.findall(expression + ' '):
        if escaped:
            result.append(escaped)
        elif width:
            number = int(value, 16 if base == 'h' else 2)
            result.extend(str((number >> bit) & 1) for bit in reversed(range(int(width))))
        elif plain:
            result.append(plain)
    return result


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
    ports = {}
    buses = {}
    instances = {}
    aliases = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ('input', 'output', 'wire', 'inout'):
            declaration = re.match(r'(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)', statement)
            kind, high, low, name = declaration.groups()
            name = name.lstrip('\\')
            if kind in ('input', 'output'):
                if high is None:
                    ports[name] = kind
                else:
                    buses[name] = (int(high), int(low))
                    for index in range(int(low), int(high) + 1):
                        ports[f'{name}[{index}]'] = kind
            continue
        if words[0] == 'assign':
            left, right = statement[len('assign'):].split('=', 1)
            left_name = left.strip()
            if left_name in buses:
                high, low = buses[left_name]
                targets = [f'{left_name}[{index}]' for index in range(high, low - 1, -1)]
            else:
                targets = bits(left_name)
            sources = bits(right)
            if len(targets) != len(sources):
                raise SystemExit(f'{path}: assign widths differ: {statement[:80]}')
            for target, source in zip(targets, sources):
                aliases[target] = source
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'{path}: unread statement: {statement[:80]}')
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
            pins[pin] = bits(expression)
        instances[name.lstrip('\\')] = (cell, pins)
    return ports, instances, aliases


class Netlist:
    def __init__(self, path, library):
        self.outputs, self.sequential, self.buffers, self.functions = library
        self.ports, self.instances, self.aliases = read_netlist(path)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in self.outputs:
                raise SystemExit(f'{path}: cell {cell} of {name} is in no Liberty file')
            for pin, nets in pins.items():
                if pin in self.outputs[cell]:
                    for index, net in enumerate(reversed(nets)):
                        self.driver[net] = (name, pin, index)
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            if cell in self.sequential and 'Q' in pins:
                self.registers[self.register_key(name)] = name
        self.values = {}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def register_key(self, name):
        """A register's name: its instance's, which synthesis takes from the RTL, or else its output net's."""
        if re.fullmatch(r'_\d+_', name):
            return self.resolve(self.instances[name][1]['Q'][0])
        return name

    def leaf(self, net):
        """The key of a net that starts a cone, or None for a gate's output."""
        if net in ('0', '1'):
            return ('const', net)
        if net not in self.driver:
            return ('port', net) if self.ports.get(net) == 'input' else ('undriven', net)
        name, pin, index = self.driver[net]
        cell, pins = self.instances[name]
        if cell in self.sequential:
            return ('register', self.register_key(name) if 'Q' in pins else name, pin, index)
        return None

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, self.resolve(nets[0])) for pin, nets in sorted(pins.items()) if pin not in self.outputs[cell]]

    def simulate(self, net, stimulus):
        """Bit-parallel value of a net under the stimulus, a function of a leaf's key."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.values[current] = stimulus(key)
                stack.pop()
                continue
            name, pin, _ = self.driver[current]
            cell, _ = self.instances[name]
            waiting = [child for _, child in self.inputs(name) if child not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            names, function = self.functions[(cell, pin)]
            values = {input_pin: self.values[child] for input_pin, child in self.inputs(name)}
            self.values[current] = function(values) & MASK
        return self.values[net]

    def source(self, net):
        """The net itself, or the input of the buffers that drive it."""
        net = self.resolve(net)
        while net in self.driver:
            name, _, _ = self.driver[net]
            cell, _ = self.instances[name]
            if cell not in self.buffers:
                break
            net = self.inputs(name)[0][1]
        return net


# Stimulus: 1,024 patterns each at a one-probability of 1/2, 1/8, 7/8 and 1/2, the same for both
# netlists, so that rare conditions such as a wide compare are also reached
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def stimulus(key):
    if key[0] == 'const':
        return MASK if key[1] == '1' else 0
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    quarter = WIDTH // 4

    def word():
        return generator.getrandbits(quarter)
    even = word()
    sparse = word() & word() & word()
    dense = word() | word() | word()
    last = word()
    return even | (sparse << quarter) | (dense << 2 * quarter) | (last << 3 * quarter)


def main():
    old_path, new_path, patch_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)

    # Registers, SRAM inputs and output ports, compared by their values under one stimulus
    def values_differ(nets, old_nets):
        return [new.simulate(net, stimulus) for net in nets] != [old.simulate(net, stimulus) for net in old_nets]

    changed = {}
    added = []
    removed = sorted(set(old.registers) - set(new.registers))
    for key, name in sorted(new.registers.items()):
        cell, pins = new.instances[name]
        if key not in old.registers:
            added.append(key)
            continue
        old_cell, old_pins = old.instances[old.registers[key]]
        if old_cell != cell:
            raise SystemExit(f'register {key} is {old_cell} in the old netlist and {cell} in the new')
        for pin, nets in sorted(pins.items()):
            if pin in new.outputs[cell]:
                continue
            if values_differ(nets, old_pins[pin]):
                changed.setdefault(key, []).append(pin)
    other = []
    for port, direction in sorted(new.ports.items()):
        if direction == 'output' and new.simulate(port, stimulus) != old.simulate(port, stimulus):
            other.append(f'output {port}')
    for name, (cell, pins) in sorted(new.instances.items()):
        if cell in new.sequential and 'Q' not in pins:
            old_pins = old.instances.get(name, (None, {}))[1]
            for pin, nets in sorted(pins.items()):
                if pin in new.outputs[cell]:
                    continue
                if pin not in old_pins or values_differ(nets, old_pins[pin]):
                    other.append(f'{name}/{pin}')
    if other:
        raise SystemExit('the change reaches more than registers, which this patch cannot carry: ' + ', '.join(other))
    if removed:
        raise SystemExit('registers removed by the change: ' + ', '.join(removed))

    # Old gate outputs by value and support, to take from the database what the new cones share
    # with the old netlist. A value that is almost constant could stand for several functions, so
    # such nets are always copied.
    def support(netlist, net, cache):
        net = netlist.resolve(net)
        if net in cache:
            return cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            key = netlist.leaf(current)
            if key is not None:
                cache[current] = frozenset() if key[0] == 'const' else frozenset([key])
                stack.pop()
                continue
            name, _, _ = netlist.driver[current]
            waiting = [child for _, child in netlist.inputs(name) if child not in cache]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            cache[current] = frozenset().union(*(cache[child] for _, child in netlist.inputs(name)))
        return cache[net]

    def distinct(value):
        ones = bin(value).count('1')
        return WIDTH // 64 <= ones <= WIDTH - WIDTH // 64

    old_support = {}
    reusable = {}
    for name, (cell, pins) in sorted(old.instances.items()):
        if cell in old.sequential or cell in old.buffers:
            continue
        for pin in sorted(old.outputs[cell]):
            if pin in pins:
                net = old.resolve(pins[pin][0])
                value = old.simulate(net, stimulus)
                if distinct(value):
                    reusable.setdefault((value, support(old, net, old_support)), (name, pin))

    # Cones of the new and changed registers' pins
    cells = []
    cell_index = {}
    flops = []
    reconnect = []
    new_support = {}
    reused = set()

    def source_of(net):
        net = new.source(net)
        key = new.leaf(net)
        if key is not None:
            if key[0] == 'const':
                return ['const', int(key[1])]
            if key[0] == 'port':
                return ['port', key[1]]
            if key[0] == 'register' and key[1] in old.registers:
                return ['inst', old.registers[key[1]], key[2]]
            if key[0] == 'register' and key[1] in added:
                return ['flop', key[1], key[2]]
            raise SystemExit(f'net {net} of the new netlist starts from {key}, which the database lacks')
        value = new.simulate(net, stimulus)
        match = reusable.get((value, support(new, net, new_support)))
        if match is not None:
            reused.add(match)
            return ['inst', *match]
        name, pin, _ = new.driver[net]
        cell, _ = new.instances[name]
        if name not in cell_index:
            inputs = {input_pin: source_of(child) for input_pin, child in new.inputs(name)}
            cell_index[name] = len(cells)
            cells.append({'name': name, 'cell': cell, 'pins': inputs, 'out': pin})
        return ['cell', cell_index[name]]

    sys.setrecursionlimit(100000)
    for key in added:
        name = new.registers[key]
        cell, pins = new.instances[name]
        flops.append({'name': name, 'register': key, 'cell': cell, 'q_net': new.resolve(pins['Q'][0]),
                      'pins': {pin: source_of(child) for pin, child in new.inputs(name) if pin != 'CLK'}})
    for key, changed_pins in sorted(changed.items()):
        name = new.registers[key]
        cell, pins = new.instances[name]
        for pin in changed_pins:
            if pin == 'CLK':
                raise SystemExit(f'the clock of register {key} changed, which this patch cannot carry')
            reconnect.append({'inst': old.registers[key], 'register': key, 'pin': pin,
                              'source': source_of(new.resolve(pins[pin][0]))})

    patch = {'new_registers': flops, 'changed_registers': reconnect, 'cells': cells}
    with open(patch_path, 'w') as channel:
        json.dump(patch, channel, indent=1)
        channel.write('\n')

    counts = {}
    for item in cells:
        counts[item['cell']] = counts.get(item['cell'], 0) + 1
    with open(report_path, 'w') as channel:
        channel.write(f'registers_old {len(old.registers)}\n')
        channel.write(f'registers_new {len(new.registers)}\n')
        channel.write(f'registers_added {len(added)}\n')
        channel.write(f'registers_changed {len(changed)}\n')
        channel.write(f'pins_reconnected {len(reconnect)}\n')
        channel.write(f'cone_cells {len(cells)}\n')
        channel.write(f'gates_shared {len(reused)}\n')
        for cell in sorted(counts):
            channel.write(f'  {cell} {counts[cell]}\n')
        channel.write('added\n')
        for key in added:
            channel.write(f'  {key}\n')
        channel.write('changed\n')
        for key, changed_pins in sorted(changed.items()):
            channel.write(f'  {key} {" ".join(changed_pins)}\n')


if __name__ == '__main__':
    main()
