#!/usr/bin/env python3

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict


def liberty_cells(paths):
    """Pin directions of each cell, and whether it stores state."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins, functions = {}, {}
            groups = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', body))
            for number, pin in enumerate(groups):
                group = body[pin.end():groups[number + 1].start() if number + 1 < len(groups) else len(body)]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', group)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                if function and direction and direction.group(1) == 'output':
                    functions[pin.group(2)] = function.group(1)
            stateful = re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) is not None \
                or 'clock_gating_integrated_cell' in body
            cells[match.group(1)] = {'pins': pins, 'functions': functions, 'state': stateful,
                                     'macro': 'memory' in body or path not in paths[:1]}
    return cells


def split_top(text, separator):
    """Split on separator outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_names(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        names = []
        for part in split_top(expression[1:-1], ','):
            names.extend(net_names(part))
        return names
    if expression.startswith('\\'):
        return [expression[1:].strip()]
    return [expression]


TOKEN = re.compile(r'\\\S+\s|[\w$]+(?:\s*\[[^\]]*\])?|[^\s\w]')


class Netlist:
    def __init__(self, path, cells, physical=()):
        self.path = path
        self.physical = physical
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        for statement in self.statements(text):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ('module', 'endmodule', 'wire'):
                continue
            if keyword in ('input', 'output', 'inout'):
                self.declare_ports(keyword, head[1])
                continue
            if keyword == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled: {statement[:80]}')
            self.add_instance(statement, cells)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.drivers[name] = ('port', name)

    @staticmethod
    def statements(text):
        statement, escaped = [], False
        index = 0
        while index < len(text):
            char = text[index]
            if char == '\\':
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                statement.append(text[index:end])
                index = end
                continue
            if char == ';':
                yield ''.join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1

    def declare_ports(self, direction, rest):
        width = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
        for name in split_top(rest, ','):
            if width:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f'{name}[{bit}]'] = direction
            else:
                self.ports[name] = direction

    def add_instance(self, statement, cells):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'{self.path}: unparsed statement: {statement[:120]}')
        master, name, body = match.group(1), match.group(2).lstrip('\\'), match.group(3)
        if master not in cells and any(matches(master, pattern) for pattern in self.physical):
            return
        if master not in cells:
            raise SystemExit(f'{self.path}: cell {master} of {name} is in no library given')
        library = cells[master]
        connections = {}
        for part in split_top(body, ','):
            pin = re.match(r'\.(\w+)\s*\((.*)\)\s*$', part, re.S)
            if not pin:
                raise SystemExit(f'{self.path}: unparsed connection of {name}: {part[:80]}')
            pin_name, nets = pin.group(1), net_names(pin.group(2))
            if len(nets) == 1 and pin_name in library['pins']:
                bits = [(pin_name, nets[0])]
            else:
                bits = [(f'{pin_name}[{len(nets) - 1 - position}]', net) for position, net in enumerate(nets)]
            for bit_pin, net in bits:
                if net == '':
                    continue
                base = bit_pin.split('[')[0]
                direction = library['pins'].get(bit_pin, library['pins'].get(base))
                if direction is None:
                    raise SystemExit(f'{self.path}: pin {bit_pin} of {master} has no direction')
                connections[bit_pin] = net
                if direction == 'output':
                    if net in self.drivers:
                        raise SystemExit(f'{self.path}: net {net} has two drivers')
                    self.drivers[net] = (name, bit_pin)
                else:
                    self.loads[net].append((name, bit_pin))
        self.instances[name] = {'master': master, 'pins': connections,
                                'leaf': library['state'] or library['macro']}


# Sizes, buffers and inverter pairs are left out of the comparison, because synthesis sizes and
# buffers the whole design again for the timing of the changed one.
PASSING = {'sky130_fd_sc_hd__buf', 'sky130_fd_sc_hd__clkbuf', 'sky130_fd_sc_hd__dlygate4sd1',
           'sky130_fd_sc_hd__dlygate4sd2', 'sky130_fd_sc_hd__dlygate4sd3', 'sky130_fd_sc_hd__dlymetal6s2s',
           'sky130_fd_sc_hd__dlymetal6s4s', 'sky130_fd_sc_hd__dlymetal6s6s', 'sky130_fd_sc_hd__clkdlybuf4s15',
           'sky130_fd_sc_hd__clkdlybuf4s18', 'sky130_fd_sc_hd__clkdlybuf4s25', 'sky130_fd_sc_hd__clkdlybuf4s50'}
INVERTING = {'sky130_fd_sc_hd__inv', 'sky130_fd_sc_hd__clkinv', 'sky130_fd_sc_hd__clkinvlp'}


def cell_family(master):
    return re.sub(r'_\d+$', '', master)


def matches(name, pattern):
    """Pattern with * as the only wildcard, so that bit indices stand as written."""
    return re.fullmatch('.*'.join(re.escape(part) for part in pattern.split('*')), name) is not None


def register_name(instance):
    return instance.split('$')[0]


class Digests:
    """Digest of each net: the leaf it comes from, or the cell type, output pin and input digests."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def net(self, name):
        stack, path = [(name, False)], set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = self.digest(f'undriven {current}')
                continue
            instance, pin = driver
            if instance == 'port':
                self.memo[current] = self.digest(f'port {pin}')
                continue
            cell = self.netlist.instances[instance]
            if cell['leaf']:
                self.memo[current] = self.digest(f'leaf {register_name(instance)} {pin}')
                continue
            inputs = sorted((input_pin, net) for input_pin, net in cell['pins'].items()
                            if self.cells[cell['master']]['pins'].get(input_pin) != 'output')
            if expanded:
                path.discard(current)
                family = cell_family(cell['master'])
                if family in PASSING:
                    self.memo[current] = self.memo[inputs[0][1]]
                elif family in INVERTING:
                    before = self.memo[inputs[0][1]]
                    self.memo[current] = before[4:] if before.startswith('not ') else 'not ' + before
                else:
                    text = ' '.join([family, pin] + [f'{input_pin}={self.memo[net]}' for input_pin, net in inputs])
                    self.memo[current] = self.digest(text)
                continue
            if current in path:
                raise SystemExit(f'{self.netlist.path}: combinational loop through {current}')
            path.add(current)
            stack.append((current, True))
            for _, net in inputs:
                if net in path:
                    raise SystemExit(f'{self.netlist.path}: combinational loop through {net}')
                if net not in self.memo:
                    stack.append((net, False))
        return self.memo[name]

    @staticmethod
    def digest(text):
        return hashlib.sha1(text.encode()).hexdigest()[:20]


class Values:
    """Each net under the same random words at the leaves, one bit for each of WIDTH vectors."""

    WIDTH = 4096
    MASK = (1 << WIDTH) - 1

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def leaf(self, key):
        return random.Random(key).getrandbits(self.WIDTH)

    def net(self, name):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = 0
                continue
            instance, pin = driver
            if instance == 'port':
                self.memo[current] = self.leaf(f'port {pin}')
                continue
            cell = self.netlist.instances[instance]
            if cell['leaf']:
                if pin == 'Q_N':
                    self.memo[current] = self.leaf(f'{register_name(instance)} Q') ^ self.MASK
                else:
                    self.memo[current] = self.leaf(f'{register_name(instance)} {pin}')
                continue
            inputs = [(input_pin, net) for input_pin, net in cell['pins'].items()
                      if self.cells[cell['master']]['pins'].get(input_pin) != 'output']
            if expanded:
                function = cell_function(self.cells, cell['master'], pin, self.MASK)
                self.memo[current] = function({pin: self.memo[net] for pin, net in inputs})
                continue
            stack.append((current, True))
            stack.extend((net, False) for _, net in inputs if net not in self.memo)
        return self.memo[name]


def write_blif(path, netlist, cells, endpoints, inputs):
    """Logic behind the endpoints as BLIF, with the leaves as inputs named by their keys."""
    lines = ['.model compare', '.inputs ' + ' '.join(inputs.values()), '.outputs ' + ' '.join(name for name, _ in endpoints)]
    seen, stack = set(), [net for _, net in endpoints]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        wire = blif_name(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            lines.append(f'.names {wire}')
            continue
        instance, pin = driver
        if instance == 'port':
            lines += [f'.names {inputs[f"port {pin}"]} {wire}', '1 1']
            continue
        cell = netlist.instances[instance]
        if cell['leaf']:
            if pin == 'Q_N':
                lines += [f'.names {inputs[f"{register_name(instance)} Q"]} {wire}', '0 1']
            else:
                lines += [f'.names {inputs[f"{register_name(instance)} {pin}"]} {wire}', '1 1']
            continue
        pins = sorted(input_pin for input_pin in cell['pins']
                      if cells[cell['master']]['pins'].get(input_pin) != 'output')
        function = cell_function(cells, cell['master'], pin, 1)
        lines.append('.names ' + ' '.join([blif_name(cell['pins'][input_pin]) for input_pin in pins] + [wire]))
        for row in range(1 << len(pins)):
            values = {input_pin: (row >> index) & 1 for index, input_pin in enumerate(pins)}
            if function(values):
                lines.append(''.join(str(values[input_pin]) for input_pin in pins) + (' 1' if pins else '1'))
        stack.extend(cell['pins'][input_pin] for input_pin in pins)
    for name, net in endpoints:
        lines += [f'.names {blif_name(net)} {name}', '1 1']
    lines.append('.end')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def blif_name(net):
    return 'n_' + re.sub(r'[^A-Za-z0-9_]', lambda match: f'_{ord(match.group()):02x}', net)


COMPILED = {}


def cell_function(cells, master, pin, mask):
    """The Liberty function of an output pin, on integers that hold one bit for each vector."""
    if (master, pin, mask) not in COMPILED:
        text = cells[master]['functions'].get(pin)
        if text is None:
            raise SystemExit(f'cell {master} pin {pin} has no function')
        expression = re.sub(r'([A-Za-z_][A-Za-z0-9_]*)', r'pins["\1"]', text)
        expression = expression.replace('!', '~').replace('+', '|').replace('*', '&')
        COMPILED[(master, pin, mask)] = eval(f'lambda pins: ({expression}) & {mask}')
    return COMPILED[(master, pin, mask)]


def prove(frozen, patched, cells, pairs, folder):
    """Register inputs among pairs that differ, by combinational equivalence of the two netlists.

    Each round proves every pair still listed, and a pair that fails is taken out and counted as
    changed. A time-out or any other answer fails the comparison.
    """
    keys = set()
    for netlist in (frozen, patched):
        for name, cell in netlist.instances.items():
            if cell['leaf']:
                for pin in cell['pins']:
                    if cells[cell['master']]['pins'].get(pin) == 'output':
                        keys.add(f'{register_name(name)} {"Q" if pin == "Q_N" else pin}')
        keys.update(f'port {port}' for port, direction in netlist.ports.items() if direction == 'input')
    inputs = {key: f'i{index}' for index, key in enumerate(sorted(keys))}
    remaining = dict(pairs)
    different = []
    for _ in range(len(pairs) + 1):
        if not remaining:
            return different
        names = {label: f'o{index}' for index, label in enumerate(sorted(remaining))}
        write_blif(os.path.join(folder, 'released.blif'), frozen, cells,
                   [(names[label], nets[0]) for label, nets in sorted(remaining.items())], inputs)
        write_blif(os.path.join(folder, 'changed.blif'), patched, cells,
                   [(names[label], nets[1]) for label, nets in sorted(remaining.items())], inputs)
        command = f'cec -T 600 -C 1000000 {folder}/released.blif {folder}/changed.blif'
        result = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(folder, 'proof.log'), 'a') as handle:
            handle.write(output)
        if 'Networks are equivalent' in output:
            return different
        failed = re.search(r'Verification failed for at least \d+ outputs:\s*(.*)', output)
        if 'NOT EQUIVALENT' not in output or not failed:
            raise SystemExit(f'eco cone: no answer from the equivalence proof, see {folder}/proof.log')
        by_output = {output_name: label for label, output_name in names.items()}
        for output_name in failed.group(1).split():
            if output_name == '...':
                continue
            if output_name not in by_output:
                raise SystemExit(f'eco cone: unparsed output {output_name} in {folder}/proof.log')
            different.append(by_output[output_name])
            del remaining[by_output[output_name]]
    raise SystemExit('eco cone: the equivalence proof did not settle')


def registers(netlist):
    found = {}
    for name, cell in netlist.instances.items():
        if not cell['leaf'] or cell['master'].startswith('sky130_sram'):
            continue
        base = register_name(name)
        if base in found:
            raise SystemExit(f'{netlist.path}: two registers named {base}')
        found[base] = name
    return found


def input_pins(netlist, cells, instance):
    cell = netlist.instances[instance]
    return {pin: net for pin, net in cell['pins'].items() if cells[cell['master']]['pins'].get(pin) != 'output'}


def cone(netlist, nets, reused=None):
    """Combinational cells behind the given nets, up to leaves, ports and nets that can be reused."""
    found, stack = [], list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == 'port' or (reused is not None and net in reused):
            continue
        instance = driver[0]
        cell = netlist.instances[instance]
        if cell['leaf'] or instance in found:
            continue
        found.append(instance)
        stack.extend(net for pin, net in cell['pins'].items() if pin != driver[1])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='synthesis of the released RTL')
    parser.add_argument('--patched', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--lib', action='append', required=True, help='cell Liberty first, then the macros')
    parser.add_argument('--expect', action='append', default=[], help='register pattern the RTL change touches')
    parser.add_argument('--layout', help='netlist of the routed layout, whose nets may be reused')
    parser.add_argument('--prefix', default='eco_', help='prefix of the new cells and nets')
    parser.add_argument('--changes', required=True, help='change list to write')
    parser.add_argument('--cone', required=True, help='new cones for the layout, to write')
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    frozen = Netlist(arguments.frozen, cells)
    patched = Netlist(arguments.patched, cells)
    frozen_registers = registers(frozen)
    patched_registers = registers(patched)
    frozen_digests = Digests(frozen, cells)
    patched_digests = Digests(patched, cells)

    problems = []
    added = sorted(set(patched_registers) - set(frozen_registers))
    for name in sorted(set(frozen_registers) - set(patched_registers)):
        problems.append(f'register {name} stands only in the released synthesis')
    for name in added:
        if not any(matches(name, pattern) for pattern in arguments.expect):
            problems.append(f'register {name} stands only in the changed synthesis, but the RTL change does not name it')
    for port in sorted(set(frozen.ports.items()) ^ set(patched.ports.items())):
        problems.append(f'port {port[0]} differs between the two syntheses')

    frozen_values = Values(frozen, cells)
    patched_values = Values(patched, cells)
    changed = []
    compared = 0
    simulated = []
    for name in sorted(set(frozen_registers) & set(patched_registers)):
        before = input_pins(frozen, cells, frozen_registers[name])
        after = input_pins(patched, cells, patched_registers[name])
        if cell_family(frozen.instances[frozen_registers[name]]['master']) != \
                cell_family(patched.instances[patched_registers[name]]['master']):
            problems.append(f'register {name} is a {frozen.instances[frozen_registers[name]]["master"]} in the '
                            f'released synthesis and a {patched.instances[patched_registers[name]]["master"]} now')
            continue
        for pin in sorted(set(before) | set(after)):
            compared += 1
            if pin not in before or pin not in after:
                problems.append(f'register {name} pin {pin} is connected in one synthesis only')
                continue
            if frozen_digests.net(before[pin]) == patched_digests.net(after[pin]):
                continue
            if frozen_values.net(before[pin]) == patched_values.net(after[pin]):
                simulated.append((('register', name, pin), (before[pin], after[pin])))
            else:
                changed.append((name, pin))

    # outputs and macro inputs
    for port, direction in sorted(frozen.ports.items()):
        if direction != 'output' or patched.ports.get(port) != 'output':
            continue
        compared += 1
        if frozen_digests.net(port) == patched_digests.net(port):
            continue
        if frozen_values.net(port) == patched_values.net(port):
            simulated.append((('output', port, ''), (port, port)))
        else:
            problems.append(f'output {port} changed')
    for name, cell in sorted(frozen.instances.items()):
        if not cells[cell['master']]['macro']:
            continue
        if name not in patched.instances:
            problems.append(f'macro {name} stands only in the released synthesis')
            continue
        before = input_pins(frozen, cells, name)
        after = input_pins(patched, cells, name)
        for pin in sorted(set(before) | set(after)):
            compared += 1
            if pin not in before or pin not in after:
                problems.append(f'macro {name} pin {pin} is connected in one synthesis only')
            elif frozen_digests.net(before[pin]) == patched_digests.net(after[pin]):
                continue
            elif frozen_values.net(before[pin]) == patched_values.net(after[pin]):
                simulated.append((('macro', name, pin), (before[pin], after[pin])))
            else:
                problems.append(f'macro {name} pin {pin} changed')

    # Inputs of another structure that agree on the random words are proven equal, or found changed.
    folder = os.path.join(os.path.dirname(os.path.abspath(arguments.changes)), 'proof')
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(os.path.join(folder, 'proof.log')):
        os.remove(os.path.join(folder, 'proof.log'))
    unproven = prove(frozen, patched, cells, dict(simulated), folder)
    for kind, name, pin in unproven:
        if kind == 'register':
            changed.append((name, pin))
        else:
            problems.append(f'{kind} {name} {pin} changed'.rstrip())

    # A register that the changed synthesis left out is harmless if nothing compared reads it: the
    # released netlist is simulated once more with other words on its output.
    unread = []
    only_released = sorted(set(frozen_registers) - set(patched_registers))
    if only_released:
        other = Values(frozen, cells)
        keys = {f'{name} Q' for name in only_released}
        base_leaf = other.leaf
        other.leaf = lambda key: base_leaf(key + ' other') if key in keys else base_leaf(key)
        endpoints = [net for name in sorted(set(frozen_registers) & set(patched_registers))
                     for net in input_pins(frozen, cells, frozen_registers[name]).values()]
        endpoints += [port for port, direction in frozen.ports.items() if direction == 'output']
        endpoints += [net for name, cell in frozen.instances.items() if cells[cell['master']]['macro']
                      for net in input_pins(frozen, cells, name).values()]
        if all(frozen_values.net(net) == other.net(net) for net in endpoints):
            unread = only_released
    problems = [problem for problem in problems
                if not any(problem == f'register {name} stands only in the released synthesis' for name in unread)]

    expected = set()
    for name, pin in changed:
        if any(matches(name, pattern) for pattern in arguments.expect):
            expected.add(name)
        else:
            problems.append(f'register {name} pin {pin} changed, but the RTL change does not name it')
    for pattern in arguments.expect:
        if not any(matches(name, pattern) for name in [name for name, _ in changed] + added):
            problems.append(f'no changed register matches {pattern}')
    for name, pin in changed:
        if pin in ('CLK', 'GATE', 'GATE_N', 'CLK_N'):
            problems.append(f'register {name} changed its clock, which a layout ECO does not rebuild')

    # new cones, named after the changed synthesis with the prefix
    driven = {}
    for name, pin in changed:
        driven[(frozen_registers[name], pin)] = patched.instances[patched_registers[name]]['pins'][pin]
    # A new register takes its clock and reset from the nets of a register that shares them in the
    # changed synthesis, and its data input is built like a changed one. For the clock, every such
    # register of the same unit is listed, so that the layout can pick a leaf with room.
    shared = {}
    clock_choices = {}
    common = sorted(set(frozen_registers) & set(patched_registers))
    for name in added:
        instance = patched_registers[name]
        unit = name.split('.')[0]
        for pin, net in input_pins(patched, cells, instance).items():
            if pin == 'D':
                continue
            siblings = [other for other in common if patched.instances[patched_registers[other]]['pins'].get(pin) == net]
            if not siblings:
                problems.append(f'new register {name} pin {pin}: no register of both syntheses shares its net')
                continue
            shared[net] = ('instance', frozen_registers[siblings[0]], pin)
            if pin in ('CLK', 'CLK_N'):
                near = [other for other in siblings if other.split('.')[0] == unit] or siblings
                clock_choices[net] = [frozen_registers[other] for other in near]
    roots = list(driven.values()) + [patched.instances[patched_registers[name]]['pins']['D'] for name in added]

    # Logic of the released netlist that the layout still holds is reused: a net of the new cones
    # that agrees with a released net on the random words, and is then proven equal to it, is taken
    # from the layout by that net's name.
    layout = Netlist(arguments.layout, cells, ('sky130_fd_sc_hd__tap*', 'sky130_fd_sc_hd__fill_*',
                                               'sky130_fd_sc_hd__decap_*')) if arguments.layout else None
    released_nets = {}
    for net, (instance, pin) in sorted(frozen.drivers.items()):
        if instance == 'port' or frozen.instances[instance]['leaf']:
            continue
        if layout is None or layout.drivers.get(net) != (instance, pin):
            continue
        passing = cell_family(frozen.instances[instance]['master']) in PASSING
        value = frozen_values.net(net)
        if value not in released_nets or (released_nets[value][1] and not passing):
            released_nets[value] = (net, passing)
    refused = set()
    reused = {}
    for _ in range(100):
        candidates = {}
        stack, seen = list(roots), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = patched.drivers.get(net)
            if driver is None or driver[0] == 'port' or patched.instances[driver[0]]['leaf']:
                continue
            value = patched_values.net(net)
            if value in released_nets and (net, released_nets[value][0]) not in refused:
                candidates[net] = released_nets[value][0]
                continue
            cell = patched.instances[driver[0]]
            stack.extend(other for pin, other in cell['pins'].items() if pin != driver[1])
        pending = {net: other for net, other in candidates.items()
                   if frozen_digests.net(other) != patched_digests.net(net)}
        failed = prove(frozen, patched, cells, {('net', net, ''): (other, net) for net, other in pending.items()},
                       folder) if pending else []
        if not failed:
            reused = candidates
            break
        refused.update((net, candidates[net]) for _, net, _ in failed)
    else:
        problems.append('the reuse of released nets did not settle')
    new_cells = cone(patched, roots, reused) + [patched_registers[name] for name in added]
    new_cells.sort()

    def new_name(name):
        return arguments.prefix + re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')

    cone_nets = set()
    for instance in new_cells:
        cone_nets.update(patched.instances[instance]['pins'].values())
    leaves = dict(shared)
    added_instances = {patched_registers[name] for name in added}
    for net in sorted(cone_nets):
        driver = patched.drivers.get(net)
        if net in shared or (driver is not None and driver[0] in added_instances):
            continue
        if net in reused:
            leaves[net] = ('net', reused[net])
            continue
        if driver is None:
            problems.append(f'net {net} of a new cone has no driver')
        elif driver[0] == 'port':
            leaves[net] = ('port', driver[1])
        elif patched.instances[driver[0]]['leaf']:
            base = register_name(driver[0])
            if base in frozen_registers:
                leaves[net] = ('instance', frozen_registers[base], driver[1])
            elif driver[0] in frozen.instances:
                leaves[net] = ('instance', driver[0], driver[1])
            else:
                problems.append(f'net {net} of a new cone comes from {driver[0]}, which the released netlist lacks')
    # new registers keep the changed synthesis' names, by which the netlists are paired
    names = {instance: instance if instance in added_instances else new_name(instance) for instance in new_cells}
    if len(set(names.values())) != len(names):
        problems.append('two new cells take the same name')
    net_map = {net: new_name(net) for net in cone_nets if net not in leaves}

    with open(arguments.cone, 'w') as handle:
        for net, leaf in sorted(leaves.items()):
            handle.write('leaf ' + ' '.join(tcl_word(word) for word in (new_name(net),) + leaf) + '\n')
        for instance in new_cells:
            cell = patched.instances[instance]
            words = ['cell', names[instance], cell['master'], instance]
            for pin, net in sorted(cell['pins'].items()):
                words += [pin, net_map.get(net) or new_name(net)]
            handle.write(' '.join(tcl_word(word) for word in words) + '\n')
        for net, registers_sharing in sorted(clock_choices.items()):
            handle.write('clock ' + ' '.join(tcl_word(word) for word in [new_name(net)] + registers_sharing) + '\n')
        for (register, pin), net in sorted(driven.items()):
            words = ['drive', register, pin, net_map.get(net) or new_name(net)]
            handle.write(' '.join(tcl_word(word) for word in words) + '\n')

    with open(arguments.changes, 'w') as handle:
        handle.write(f'released synthesis {arguments.frozen}\n')
        handle.write(f'changed synthesis {arguments.patched}\n')
        handle.write(f'registers {len(frozen_registers)} released, {len(patched_registers)} changed, '
                     f'{compared} inputs of registers, macros and outputs compared\n')
        handle.write(f'inputs of another structure: {len(simulated)}, proven equal: {len(simulated) - len(unproven)}, '
                     f'changed where {Values.WIDTH} random vectors agreed: {len(unproven)}\n')
        for kind, name, pin in unproven:
            handle.write(f'found by proof {kind} {name} {pin}\n')
        for name in sorted({name for name, _ in changed}):
            pins = ' '.join(sorted(pin for register, pin in changed if register == name))
            handle.write(f'changed {name} {pins}\n')
        for name in added:
            handle.write(f'added {name}\n')
        for name in unread:
            handle.write(f'unread {name} stands only in the released synthesis and no compared input reads it\n')
        handle.write(f'new cells {len(new_cells)}, leaves {len(leaves)}, of which released nets reused '
                     f'{sum(1 for leaf in leaves.values() if leaf[0] == "net")}\n')
        for problem in problems:
            handle.write(f'problem {problem}\n')
        verdict = 'FAIL' if problems else 'PASS'
        handle.write(f'ECO CONE {verdict} {len(expected)} registers changed, {len(added)} added, '
                     f'{len(new_cells)} new cells\n')

    for problem in problems:
        print(f'eco cone: {problem}', file=sys.stderr)
    print(f'ECO CONE {"FAIL" if problems else "PASS"} {len(expected)} registers changed, {len(added)} added, '
          f'{len(new_cells)} new cells')
    return 1 if problems else 0


def tcl_word(word):
    if re.fullmatch(r'[A-Za-z0-9_.:/$\-]+', word):
        return word
    return '{' + word + '}'


if __name__ == '__main__':
    sys.exit(main())
