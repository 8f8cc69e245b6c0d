#!/usr/bin/env python3

import argparse
import collections
import heapq
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
COMPONENTS = ("internal", "switching", "leakage", "total")

# classes in report order, with their labels
CLASSES = (
    ("macro", "macros"),
    ("register_enable", "registers with an enable"),
    ("register_gated", "registers behind a clock gate"),
    ("register_free", "registers on a free clock"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree cells"),
    ("lockup_latch", "lockup latches"),
    ("hold_buffer", "hold buffers"),
    ("repeater", "other repeaters"),
    ("physical", "fill, tap, diodes, decaps"),
    ("logic", "logic"),
)
REGISTER_CLASSES = ("register_enable", "register_gated", "register_free")

BANDS = ("over 3 uW", "1 to 3 uW", "under 1 uW")

# cell families of sky130_fd_sc_hd
MACRO = re.compile(r"^sky130_sram_")
PHYSICAL_ONLY = re.compile(r"__(fill|tapvpwrvgnd|tap|decap|lpflow_decapkapwr)_\d+$")
DIODE = re.compile(r"__(diode|fakediode)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
LATCH = re.compile(r"__s?dl[xr]\w*_\d+$")
FLOP = re.compile(r"__s?e?df\w*_\d+$")
ENABLE_FLOP = re.compile(r"__s?edf\w*_\d+$")
ENABLE_NAME = re.compile(r"\$_S?DFFS?R?E_")
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
MUX2 = re.compile(r"__mux2_\d+$")
CLOCK_MUX = re.compile(r"__(mux2|mux2i|mux4)_\d+$")

HOLD_NAME = re.compile(r"^hold")
REPEATER_NAME = re.compile(r"^(rebuffer|load_slew|max_cap|port_buffer|split|wire|antbuf|antload|eco_counters_)")
LOCKUP_NAME = re.compile(r"^scan_lockup_")
TREE_NAME = re.compile(r"^(core_clk_|mod_clk_|fab_clk_|clkbuf_|scan_clock_)")

# Pin directions go by pin name, which is unambiguous over the whole standard cell library and the
# SRAMs. A pin name outside both sets stops the report.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "COUT_N", "SUM", "HI", "LO", "Z", "dout0", "dout1"}
INPUT_PINS = {
    "A", "A0", "A1", "A1_N", "A2", "A2_N", "A3", "A4", "A_N", "B", "B1", "B1_N", "B2", "B_N", "C",
    "C1", "C2", "CI", "CIN", "CLK", "CLK_N", "C_N", "D", "D1", "DE", "DIODE", "D_N", "GATE",
    "GATE_N", "RESET_B", "S", "S0", "S1", "SCD", "SCE", "SET_B", "SHORT", "SLEEP", "SLEEP_B", "TE",
    "TE_B", "addr0", "addr1", "clk0", "clk1", "csb0", "csb1", "din0", "web0", "wmask0", "spare_wen0",
}
MUX_DATA_PINS = {"A0", "A1", "A2", "A3"}


class InputError(Exception):
    pass


def fail(path, line, text):
    raise InputError(f"{path}:{line}: {text}" if line else f"{path}: {text}")


# instance table

class Row:
    __slots__ = ("name", "cell", "line", "power")

    def __init__(self, name, cell, line, power):
        self.name = name
        self.cell = cell
        self.line = line
        self.power = power


def read_table(path):
    rows = {}
    try:
        handle = open(path, encoding="utf-8", newline="\n")
    except OSError as error:
        fail(path, None, f"cannot open the instance table ({error.strerror})")
    with handle:
        header = handle.readline()
        if not header:
            fail(path, 1, "empty file, the header line is missing")
        names = header.rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in names:
                fail(path, 1, f"missing column {column}")
        for column in names:
            if column not in COLUMNS:
                fail(path, 1, f"unknown column {column!r}")
            if names.count(column) > 1:
                fail(path, 1, f"column {column} appears twice")
        index = {name: position for position, name in enumerate(names)}

        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(names):
                fail(path, number, f"unparsed line, {len(fields)} tab-separated fields where the header has {len(names)}")
            name = fields[index["instance"]]
            cell = fields[index["cell"]]
            if not name or not cell or name != name.strip() or cell != cell.strip():
                fail(path, number, "unparsed line, empty or padded instance or cell name")
            power = []
            for column in COLUMNS[2:]:
                text = fields[index[column]]
                try:
                    value = float(text)
                except ValueError:
                    fail(path, number, f"{column} is not a number: {text!r}")
                if not math.isfinite(value):
                    fail(path, number, f"{column} is not a finite number: {text!r}")
                power.append(value)
            if name in rows:
                fail(path, number, f"instance {name} appears again, first at line {rows[name].line}")

            # The timer sums in single precision, so a row's parts meet its total to about 1e-7.
            internal, switching, leakage, total = power
            parts = internal + switching + leakage
            scale = max(abs(total), abs(internal) + abs(switching) + abs(leakage))
            if abs(parts - total) > 1e-6 * scale + 1e-18:
                fail(path, number, f"internal, switching and leakage add up to {parts:.6e} W, not to total_w {total:.6e} W")
            rows[name] = Row(name, cell, number, tuple(power))
    if not rows:
        fail(path, 2, "no instance rows after the header")
    return rows


# flat netlist

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokens(path, text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(path, line, f"unparsed text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "newline":
            line += 1
        elif kind == "space":
            continue
        elif kind == "comment":
            line += match.group().count("\n")
        else:
            yield kind, match.group(), line
    if position != len(text):
        fail(path, line, f"unparsed text {text[position:position + 20]!r}")
    yield "end", "", line


class Instance:
    __slots__ = ("name", "cell", "line", "pins", "inputs", "outputs")

    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}
        self.inputs = []
        self.outputs = []


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.drivers = {}
        self.loads = collections.defaultdict(list)


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.stream = tokens(path, text)
        self.kind, self.text, self.line = next(self.stream)

    def advance(self):
        current = (self.kind, self.text, self.line)
        self.kind, self.text, self.line = next(self.stream)
        return current

    def expect(self, text):
        if self.text != text or self.kind not in ("symbol", "name"):
            fail(self.path, self.line, f"expected {text!r}, found {self.text or 'the end of the file'!r}")
        self.advance()

    def identifier(self):
        if self.kind == "escaped":
            # sign-off's table drops every backslash of a name, so both sides are compared without
            return self.advance()[1][1:].replace("\\", "")
        if self.kind == "name":
            return self.advance()[1]
        fail(self.path, self.line, f"expected a name, found {self.text or 'the end of the file'!r}")

    def number(self):
        if self.kind != "number":
            fail(self.path, self.line, f"expected a number, found {self.text!r}")
        return int(self.advance()[1])

    def range(self):
        if self.text != "[":
            return None
        self.advance()
        left = self.number()
        self.expect(":")
        right = self.number()
        self.expect("]")
        return left, right


def bits(left, right):
    step = -1 if left >= right else 1
    return list(range(left, right + step, step))


def net_reference(parser, netlist):
    if parser.kind == "constant":
        parser.advance()
        return [None]
    if parser.text == "{" and parser.kind == "symbol":
        parser.advance()
        nets = net_reference(parser, netlist)
        while parser.text == ",":
            parser.advance()
            nets += net_reference(parser, netlist)
        parser.expect("}")
        return nets
    name = parser.identifier()
    if parser.text == "[" and parser.kind == "symbol":
        parser.advance()
        left = parser.number()
        if parser.text == ":":
            parser.advance()
            right = parser.number()
            parser.expect("]")
            return [f"{name}[{bit}]" for bit in bits(left, right)]
        parser.expect("]")
        return [f"{name}[{left}]"]
    if name in netlist.ranges:
        return [f"{name}[{bit}]" for bit in bits(*netlist.ranges[name])]
    return [name]


def read_netlist(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        fail(path, None, f"cannot open the netlist ({error.strerror})")
    except UnicodeDecodeError as error:
        fail(path, None, f"not a text file ({error.reason})")
    netlist = Netlist(path)
    parser = Parser(path, text)
    ended = False

    while parser.kind != "end":
        line = parser.line
        word = parser.text if parser.kind == "name" else None
        if ended:
            if word == "module":
                fail(path, line, "a second module, where a flat netlist of one module is expected")
            fail(path, line, f"unparsed text after endmodule: {parser.text!r}")

        if word == "module":
            if netlist.module is not None:
                fail(path, line, "a second module, where a flat netlist of one module is expected")
            parser.advance()
            netlist.module = parser.identifier()
            if parser.text == "(":
                parser.advance()
                if parser.text != ")":
                    netlist.port_order.append(parser.identifier())
                    while parser.text == ",":
                        parser.advance()
                        netlist.port_order.append(parser.identifier())
                parser.expect(")")
            parser.expect(";")

        elif word in ("input", "output", "inout", "wire"):
            if netlist.module is None:
                fail(path, line, f"{word} outside a module")
            if word == "inout":
                fail(path, line, "an inout port, whose direction the report cannot trace")
            parser.advance()
            span = parser.range()
            names = [parser.identifier()]
            while parser.text == ",":
                parser.advance()
                names.append(parser.identifier())
            parser.expect(";")
            for name in names:
                if span is not None:
                    netlist.ranges[name] = span
                if word != "wire":
                    if name not in netlist.port_order:
                        fail(path, line, f"port {name} is not in the module's port list")
                    netlist.ports[name] = word

        elif word == "assign":
            parser.advance()
            left = net_reference(parser, netlist)
            parser.expect("=")
            right = net_reference(parser, netlist)
            parser.expect(";")
            if len(left) != len(right):
                fail(path, line, f"assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target is None:
                    fail(path, line, "assignment to a constant")
                if source is not None:
                    netlist.aliases.append((target, source, line))

        elif word == "endmodule":
            parser.advance()
            ended = True

        elif parser.kind in ("name", "escaped"):
            if netlist.module is None:
                fail(path, line, "an instance outside a module")
            cell = parser.identifier()
            if parser.text == "#":
                fail(path, parser.line, f"parameters on an instance of {cell}, which a flat netlist of library cells does not have")
            name = parser.identifier()
            instance = Instance(name, cell, line)
            parser.expect("(")
            if parser.text != ")":
                while True:
                    if parser.text != ".":
                        fail(path, parser.line, f"a connection by position on {name}, where .PIN(net) is expected")
                    parser.advance()
                    pin_line = parser.line
                    pin = parser.identifier()
                    parser.expect("(")
                    nets = [] if parser.text == ")" else net_reference(parser, netlist)
                    parser.expect(")")
                    if pin in instance.pins:
                        fail(path, pin_line, f"pin {pin} of {name} is connected twice")
                    if pin in OUTPUT_PINS:
                        instance.outputs.append(pin)
                    elif pin in INPUT_PINS:
                        instance.inputs.append(pin)
                    else:
                        fail(path, pin_line, f"pin {pin} of {cell} has no known direction")
                    instance.pins[pin] = [net for net in nets if net is not None]
                    if parser.text != ",":
                        break
                    parser.advance()
            parser.expect(")")
            parser.expect(";")
            if name in netlist.instances:
                fail(path, line, f"instance {name} appears again, first at line {netlist.instances[name].line}")
            netlist.instances[name] = instance

        else:
            fail(path, line, f"unparsed text {parser.text!r}")

    if netlist.module is None:
        fail(path, parser.line, "no module")
    if not ended:
        fail(path, parser.line, "the module has no endmodule")
    for name in netlist.port_order:
        if name not in netlist.ports:
            fail(path, 1, f"port {name} has no direction")
    connect(netlist)
    return netlist


def connect(netlist):
    # assigned nets are merged into one
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for target, source, _ in netlist.aliases:
        first, second = root(target), root(source)
        if first != second:
            parent[first] = second

    def port_nets(name):
        if name in netlist.ranges:
            return [f"{name}[{bit}]" for bit in bits(*netlist.ranges[name])]
        return [name]

    def drive(net, driver, line):
        if net in netlist.drivers:
            fail(netlist.path, line, f"net {net} has a second driver {driver}, after {netlist.drivers[net]}")
        netlist.drivers[net] = driver

    for name in netlist.port_order:
        for net in port_nets(name):
            if netlist.ports[name] == "input":
                drive(root(net), ("port", name), 1)
            else:
                netlist.loads[root(net)].append(("port", name))
    for instance in netlist.instances.values():
        for pin, nets in instance.pins.items():
            nets = [root(net) for net in nets]
            instance.pins[pin] = nets
            for net in nets:
                if pin in OUTPUT_PINS:
                    drive(net, (instance.name, pin), instance.line)
                else:
                    netlist.loads[net].append((instance.name, pin))


# classification

def physical_only(cell):
    return PHYSICAL_ONLY.search(cell) is not None


def match_instances(rows, netlist, table_path):
    # Every instance must be in both files with the same cell, but for cells without signal pins
    # (fill, tap, decap), which the layout's netlist leaves out: their rows may stand in the table alone.
    table_only = collections.Counter()
    for row in rows.values():
        instance = netlist.instances.get(row.name)
        if instance is None:
            if physical_only(row.cell):
                table_only[row.cell] += 1
                continue
            fail(table_path, row.line, f"instance {row.name} ({row.cell}) is not in the netlist {netlist.path}")
        if instance.cell != row.cell:
            fail(table_path, row.line, f"instance {row.name} is a {row.cell} here and a {instance.cell} in the netlist {netlist.path}")
    for instance in netlist.instances.values():
        if instance.name not in rows:
            fail(netlist.path, instance.line, f"instance {instance.name} ({instance.cell}) is not in the table {table_path}")
    return table_only


def clock_pins(cell):
    # GATE is a latch's clock but a clock gate's enable
    if CLOCK_GATE.search(cell):
        return ("CLK",)
    if LATCH.search(cell):
        return ("GATE", "GATE_N")
    if FLOP.search(cell):
        return ("CLK", "CLK_N")
    if MACRO.search(cell):
        return ("clk0", "clk1")
    return ()


def combinational(cell):
    return not (MACRO.search(cell) or FLOP.search(cell) or LATCH.search(cell) or CLOCK_GATE.search(cell)
                or PHYSICAL_ONLY.search(cell) or DIODE.search(cell))


def clock_network(netlist):
    # A clock net is reached from an input port through combinational cells and a gate's CLK pin,
    # and reaches a register, latch, gate or macro clock pin the same way.
    instances = netlist.instances

    def passes(instance, pin):
        if CLOCK_GATE.search(instance.cell):
            return pin == "CLK"
        if not combinational(instance.cell):
            return False
        if CLOCK_MUX.search(instance.cell):
            return pin in MUX_DATA_PINS
        return True

    backward = set()
    stack = []
    for instance in instances.values():
        for pin in clock_pins(instance.cell):
            stack.extend(instance.pins.get(pin, ()))
    while stack:
        net = stack.pop()
        if net in backward:
            continue
        backward.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = instances[driver[0]]
        for pin in instance.inputs:
            if passes(instance, pin):
                stack.extend(instance.pins[pin])

    forward = set()
    stack = [net for name in netlist.port_order if netlist.ports[name] == "input"
             for net in ([f"{name}[{bit}]" for bit in bits(*netlist.ranges[name])] if name in netlist.ranges else [name])]
    stack = [net for net in stack if net in backward]
    while stack:
        net = stack.pop()
        if net in forward:
            continue
        forward.add(net)
        for name, pin in netlist.loads.get(net, ()):
            if name == "port":
                continue
            instance = instances[name]
            if passes(instance, pin):
                for output in instance.outputs:
                    stack.extend(item for item in instance.pins[output] if item in backward)
    return forward


def clock_levels(netlist, network):
    # A net that several ports reach, such as a clock switch's output, goes to the port with the
    # fewest tree cells before it, and on a tie to the first in the port list.
    instances = netlist.instances
    roots = [name for name in netlist.port_order if netlist.ports[name] == "input" and name in network]
    best = {}
    queue = [(0, order, name, name) for order, name in enumerate(roots)]
    heapq.heapify(queue)
    while queue:
        level, order, root, net = heapq.heappop(queue)
        if net in best:
            continue
        best[net] = (level, root)
        for name, pin in netlist.loads.get(net, ()):
            if name == "port":
                continue
            instance = instances[name]
            outputs = [item for output in instance.outputs for item in instance.pins[output] if item in network]
            if not outputs:
                continue
            if CLOCK_GATE.search(instance.cell) and pin != "CLK":
                continue
            if CLOCK_MUX.search(instance.cell) and pin not in MUX_DATA_PINS:
                continue
            step = 1 if tree_cell(instance, network) else 0
            for item in outputs:
                if item not in best:
                    heapq.heappush(queue, (level + step, order, root, item))
    return roots, best


def buffer_like(cell):
    return BUFFER.search(cell) is not None or INVERTER.search(cell) is not None


def tree_cell(instance, network):
    if not buffer_like(instance.cell):
        return False
    inputs = [net for pin in instance.inputs for net in instance.pins[pin]]
    outputs = [net for pin in instance.outputs for net in instance.pins[pin]]
    return bool(inputs) and bool(outputs) and all(net in network for net in inputs + outputs)


def through_buffers(netlist, net, inverters):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return driver
        instance = netlist.instances[driver[0]]
        passing = BUFFER.search(instance.cell) or (inverters and INVERTER.search(instance.cell))
        if not passing or len(instance.inputs) != 1 or len(instance.pins[instance.inputs[0]]) != 1:
            return driver
        net = instance.pins[instance.inputs[0]][0]
    return None


def clock_pin_net(instance):
    for pin in ("CLK", "CLK_N"):
        if instance.pins.get(pin):
            return instance.pins[pin][0]
    return None


def held_by_mux(netlist, instance):
    if not instance.pins.get("D") or not instance.pins.get("Q"):
        return False
    driver = through_buffers(netlist, instance.pins["D"][0], inverters=False)
    if driver is None or driver[0] == "port":
        return False
    mux = netlist.instances[driver[0]]
    if not MUX2.search(mux.cell):
        return False
    for pin in ("A0", "A1"):
        for net in mux.pins.get(pin, ()):
            if through_buffers(netlist, net, inverters=False) == (instance.name, "Q"):
                return True
    return False


def unit_prefix(name):
    return name.split(".", 1)[0] if "." in name else None


class Result:
    def __init__(self):
        self.kind = {}
        self.level = {}
        self.clock = {}
        self.unit = {}
        self.notes = []
        self.register_clock = {}


def classify(rows, netlist):
    result = Result()
    network = clock_network(netlist)
    roots, levels = clock_levels(netlist, network)
    if not roots:
        fail(netlist.path, 1, "no input port reaches a register or macro clock pin")
    result.roots = roots
    enables = collections.Counter()
    stops = collections.Counter()

    for name, row in rows.items():
        instance = netlist.instances.get(name)
        cell = row.cell
        if MACRO.search(cell):
            kind = "macro"
        elif physical_only(cell) or DIODE.search(cell):
            kind = "physical"
        elif CLOCK_GATE.search(cell):
            kind = "clock_gate"
        elif LATCH.search(cell):
            kind = "lockup_latch"
        elif FLOP.search(cell):
            if ENABLE_FLOP.search(cell):
                kind = "register_enable"
                enables["enable flop cell"] += 1
            elif held_by_mux(netlist, instance):
                kind = "register_enable"
                enables["flop held by a mux2 on its D pin"] += 1
            elif ENABLE_NAME.search(name):
                # synthesis names a register with a load enable *$_DFFE_*, whatever gates hold it
                kind = "register_enable"
                enables["flop named by synthesis as one with a load enable"] += 1
            else:
                kind = None
            net = clock_pin_net(instance)
            driver = through_buffers(netlist, net, inverters=True) if net else None
            gated = driver is not None and driver[0] != "port" and CLOCK_GATE.search(netlist.instances[driver[0]].cell)
            result.register_clock[name] = "gated" if gated else "free"
            if not gated:
                if net is None:
                    stops["no clock net"] += 1
                elif driver is None:
                    stops["undriven clock net"] += 1
                elif driver[0] == "port":
                    stops[f"port {driver[1]}"] += 1
                else:
                    stops[netlist.instances[driver[0]].cell.replace("sky130_fd_sc_hd__", "")] += 1
            if kind is None:
                kind = "register_gated" if gated else "register_free"
        elif tree_cell(instance, network):
            kind = "clock_tree"
            input_net = instance.pins[instance.inputs[0]][0]
            if input_net not in levels:
                fail(netlist.path, instance.line, f"clock tree cell {name} is not reached from a clock port")
            result.level[name], result.clock[name] = levels[input_net]
        elif HOLD_NAME.search(name) and buffer_like(cell):
            kind = "hold_buffer"
        elif REPEATER_NAME.search(name) and buffer_like(cell):
            kind = "repeater"
        else:
            kind = "logic"
        result.kind[name] = kind

    result.enables = enables
    result.free_stops = stops
    assign_units(rows, netlist, levels, result)

    latches = sorted(name for name, kind in result.kind.items() if kind == "lockup_latch" and not LOCKUP_NAME.search(name))
    if latches:
        result.notes.append(f"{len(latches)} latches are not named scan_lockup_*, counted as lockup latches: {', '.join(latches[:10])}")
    named = collections.Counter()
    for name, kind in result.kind.items():
        if kind == "clock_tree" and not TREE_NAME.search(name.rsplit(".", 1)[-1]):
            named[f"tree cell by connectivity, named {re.sub(r'[0-9]+', 'N', name)}"] += 1
        if kind != "clock_tree" and TREE_NAME.search(name) and name in netlist.instances:
            named[f"named like a tree cell, found as {kind}: {re.sub(r'[0-9]+', 'N', name)}"] += 1
    for text, count in sorted(named.items()):
        result.notes.append(f"{count} {text}")
    return result


def assign_units(rows, netlist, levels, result):
    # A cell without a unit prefix takes the clock of the clock net it drives, or else the unit that
    # most of its sinks have, found in rounds so that chains of such cells resolve, or else top.
    unit = result.unit
    pending = []
    for name in rows:
        prefix = unit_prefix(name)
        if prefix is not None:
            unit[name] = prefix
            continue
        instance = netlist.instances.get(name)
        if instance is None:
            unit[name] = "top"
            continue
        outputs = [net for pin in instance.outputs for net in instance.pins[pin]]
        clocks = sorted({levels[net][1] for net in outputs if net in levels})
        if clocks:
            unit[name] = clocks[0]
        else:
            pending.append(instance)

    while pending:
        found = {}
        for instance in pending:
            votes = collections.Counter()
            for pin in instance.outputs:
                for net in instance.pins[pin]:
                    for sink, _ in netlist.loads.get(net, ()):
                        if sink != "port" and sink in unit:
                            votes[unit[sink]] += 1
            if votes:
                found[instance.name] = min(votes, key=lambda item: (-votes[item], item))
        if not found:
            break
        unit.update(found)
        pending = [instance for instance in pending if instance.name not in found]
    for instance in pending:
        unit[instance.name] = "top"


# sums

def activity_band(watts):
    if watts > 3e-6:
        return BANDS[0]
    if watts >= 1e-6:
        return BANDS[1]
    return BANDS[2]


def new_sum():
    return [0, [], [], [], []]


def add(total, power):
    total[0] += 1
    for position, value in enumerate(power):
        total[position + 1].append(value)


def settle(total):
    return [total[0]] + [math.fsum(values) for values in total[1:]]


def table_class(result, name):
    kind = result.kind[name]
    if kind == "clock_tree":
        return f"clock_tree_level_{result.level[name]}"
    return kind


def summarize(rows, result):
    by_class = collections.defaultdict(new_sum)
    by_unit_class = collections.defaultdict(new_sum)
    by_unit = collections.defaultdict(new_sum)
    by_level = collections.defaultdict(new_sum)
    bands = collections.defaultdict(new_sum)
    gating = collections.defaultdict(new_sum)
    for name, row in rows.items():
        kind = result.kind[name]
        unit = result.unit[name]
        add(by_class[kind], row.power)
        add(by_unit_class[(unit, table_class(result, name))], row.power)
        add(by_unit[unit], row.power)
        if kind == "clock_tree":
            add(by_level[(result.clock[name], result.level[name])], row.power)
        if kind in REGISTER_CLASSES:
            band = activity_band(row.power[3])
            add(bands[(unit, band)], row.power)
            add(gating[(kind, result.register_clock[name], band)], row.power)
    settled = {}
    for label, table in (("class", by_class), ("unit_class", by_unit_class), ("unit", by_unit),
                         ("level", by_level), ("bands", bands), ("gating", gating)):
        settled[label] = {key: settle(value) for key, value in table.items()}
    return settled


def check_sums(rows, sums, table_path):
    table = [math.fsum(row.power[position] for row in rows.values()) for position in range(4)]
    count = sum(value[0] for value in sums["class"].values())
    lines = []
    if count != len(rows):
        fail(table_path, None, f"the classes hold {count} instances and the table {len(rows)}")
    for view in ("class", "unit_class", "unit"):
        counted = sum(value[0] for value in sums[view].values())
        if counted != len(rows):
            fail(table_path, None, f"the sums by {view.replace('_', ' and ')} hold {counted} instances and the table {len(rows)}")
    for position, component in enumerate(COMPONENTS):
        for view in ("class", "unit_class", "unit"):
            summed = math.fsum(value[position + 1] for value in sums[view].values())
            scale = math.fsum(abs(row.power[position]) for row in rows.values())
            if abs(summed - table[position]) > 1e-9 * scale + 1e-18:
                fail(table_path, None, f"{component} power by {view.replace('_', ' and ')} is {summed * 1e3:.9f} mW, the table's {table[position] * 1e3:.9f} mW")
        lines.append(f"{component:<10} table {table[position] * 1e3:14.6f} mW, sum of classes "
                     f"{math.fsum(value[position + 1] for value in sums['class'].values()) * 1e3:14.6f} mW")
    parts = table[0] + table[1] + table[2]
    if abs(parts - table[3]) > 1e-6 * abs(table[3]) + 1e-15:
        fail(table_path, None, f"internal, switching and leakage add up to {parts * 1e3:.6f} mW, not to the total {table[3] * 1e3:.6f} mW")
    return table, lines


# output

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def render(headers, body, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *body)]
    lines = []
    for row in [headers] + body:
        cells = [f"{str(item):{align}{width}}" for item, align, width in zip(row, aligns, widths)]
        lines.append("  ".join(cells).rstrip())
        if row is headers:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def power_columns(value, total=None):
    columns = [value[0], milliwatts(value[1]), milliwatts(value[2]), milliwatts(value[3]), milliwatts(value[4])]
    if total is not None:
        columns.append(f"{100.0 * value[4] / total:.1f}" if total else "-")
    return columns


POWER_HEADERS = ["cells", "internal mW", "switching mW", "leakage mW", "total mW"]


def unit_order(units):
    def key(name):
        match = re.match(r"^(.*?)\[(\d+)\]$", name)
        return (name == "top", match.group(1) if match else name, int(match.group(2)) if match else -1)
    return sorted(units, key=key)


def write_report(path, title, args, rows, netlist, result, sums, table, check_lines, table_only):
    labels = dict(CLASSES)
    total = table[3]
    out = [title, "=" * len(title), ""]
    out.append(f"instance table  {args.instances} ({len(rows)} rows)")
    out.append(f"netlist         {args.netlist} (module {netlist.module}, {len(netlist.instances)} instances)")
    out.append(f"block total     {total * 1e3:.3f} mW")
    if args.macro_mw:
        count = sum(1 for kind in result.kind.values() if kind == "macro")
        added = count * args.macro_mw
        out.append(f"with macros     {(total * 1e3 + added):.3f} mW, adding {args.macro_mw:g} mW for each of the {count} macros as sign-off's power.macro_mw does")
    out.append(f"clock roots     {', '.join(result.roots)}")
    if table_only:
        listed = ", ".join(f"{count} {cell}" for cell, count in sorted(table_only.items()))
        out.append(f"in the table alone, cells without signal pins: {listed}")
    out.append("Figures are rounded to 0.001 mW, so a column may differ from its total in the last place.")
    out.append("")

    out += ["Totals by class", "---------------", ""]
    body = []
    for kind, label in CLASSES:
        value = sums["class"].get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        body.append([label] + power_columns(value, total))
    body.append(["block"] + power_columns([len(rows)] + table, total))
    out += render(["class"] + POWER_HEADERS + ["% total"], body)
    out.append("")
    out += ["Sum check", "---------", ""] + check_lines + [""]

    out += ["Units by total", "--------------", ""]
    body = []
    for unit, value in sorted(sums["unit"].items(), key=lambda item: -item[1][4]):
        classes = [(kind, settled) for (name, kind), settled in sums["unit_class"].items() if name == unit]
        merged = collections.defaultdict(float)
        for kind, settled in classes:
            merged["clock_tree" if kind.startswith("clock_tree_level_") else kind] += settled[4]
        largest = max(merged, key=lambda kind: merged[kind])
        body.append([unit] + power_columns(value, total) + [f"{labels[largest]} {milliwatts(merged[largest])}"])
    out += render(["unit"] + POWER_HEADERS + ["% total", "largest class, mW"], body,
                  ["<", ">", ">", ">", ">", ">", ">", "<"])
    out.append("")

    out += ["By unit and class", "-----------------", ""]
    body = []
    for unit in unit_order(sums["unit"]):
        for kind, label in CLASSES:
            keys = [key for key in sums["unit_class"] if key[0] == unit and
                    (key[1] == kind or (kind == "clock_tree" and key[1].startswith("clock_tree_level_")))]
            if not keys:
                continue
            merged = [sum(sums["unit_class"][key][0] for key in keys)] + \
                [math.fsum(sums["unit_class"][key][position] for key in keys) for position in range(1, 5)]
            body.append([unit, label] + power_columns(merged))
    out += render(["unit", "class"] + POWER_HEADERS, body, ["<", "<", ">", ">", ">", ">", ">"])
    out.append("")

    out += ["Clock tree by level", "-------------------", ""]
    out.append("The level of a tree cell is the number of tree cells between the clock port and the cell, so")
    out.append("a cell driven by the port is at level 0. Gates and the clock switch logic are not counted.")
    out.append("")
    body = []
    for (clock, level), value in sorted(sums["level"].items(), key=lambda item: (result.roots.index(item[0][0]), item[0][1])):
        body.append([clock, level] + power_columns(value, total))
    for clock in result.roots:
        keys = [key for key in sums["level"] if key[0] == clock]
        if keys:
            merged = [sum(sums["level"][key][0] for key in keys)] + \
                [math.fsum(sums["level"][key][position] for key in keys) for position in range(1, 5)]
            body.append([clock, "all"] + power_columns(merged, total))
    out += render(["clock", "level"] + POWER_HEADERS + ["% total"], body)
    out.append("")

    out += ["Registers by activity", "---------------------", ""]
    out.append("A register's own power bands its activity: a flop clocked every cycle draws over 3 uW at")
    out.append("the workload, a gated or idle one under 1 uW.")
    out.append("")
    body = []
    band_labels = list(BANDS)
    for unit in unit_order({key[0] for key in sums["bands"]}):
        row = [unit]
        for band in band_labels:
            value = sums["bands"].get((unit, band), [0, 0.0, 0.0, 0.0, 0.0])
            row += [value[0], milliwatts(value[4])]
        body.append(row)
    headers = ["unit"]
    for band in band_labels:
        headers += [f"{band}", "mW"]
    out += render(headers, body)
    out.append("")
    body = []
    for kind in REGISTER_CLASSES:
        for clock in ("gated", "free"):
            row = [labels[kind], clock]
            present = False
            for band in band_labels:
                value = sums["gating"].get((kind, clock, band), [0, 0.0, 0.0, 0.0, 0.0])
                present = present or value[0] > 0
                row += [value[0], milliwatts(value[4])]
            if present:
                body.append(row)
    out += render(["class", "clock"] + headers[1:], body, ["<", "<"] + [">"] * (len(headers) - 1))
    out.append("")
    for text, count in sorted(result.enables.items()):
        out.append(f"registers with an enable, {text}: {count}")
    for text, count in sorted(result.free_stops.items(), key=lambda item: -item[1]):
        out.append(f"registers whose clock is not from a gate, traced back to {text}: {count}")
    out.append("")

    out += ["Largest instances", "-----------------", ""]
    largest = sorted(rows.values(), key=lambda row: (-row.power[3], row.name))[:20]
    body = []
    for rank, row in enumerate(largest, start=1):
        level = f" level {result.level[row.name]}" if row.name in result.level else ""
        body.append([rank, row.name, row.cell.replace("sky130_fd_sc_hd__", ""), labels[result.kind[row.name]] + level,
                     result.unit[row.name], f"{row.power[3] * 1e6:.1f}"])
    out += render(["rank", "instance", "cell", "class", "unit", "total uW"], body, [">", "<", "<", "<", "<", ">"])
    out.append("")

    out += ["Notes", "-----", ""]
    notes = result.notes or ["none"]
    out += notes
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(out) + "\n")


def write_classes(path, sums):
    order = {kind: position for position, (kind, _) in enumerate(CLASSES)}

    def key(item):
        unit, kind = item
        level = int(kind.rsplit("_", 1)[1]) if kind.startswith("clock_tree_level_") else -1
        base = "clock_tree" if level >= 0 else kind
        return (unit_order(sums["unit"]).index(unit), order[base], level)

    with open(path, "w", encoding="utf-8") as handle:
        handle.write("unit\tclass\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for unit, kind in sorted(sums["unit_class"], key=key):
            value = sums["unit_class"][(unit, kind)]
            handle.write("\t".join([unit, kind, str(value[0])] + [f"{item * 1e3:.9f}" for item in value[1:]]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power by unit and class from a per-instance power table and its netlist.")
    parser.add_argument("--instances", required=True, help="per-instance power table (TSV, W)")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--out", required=True, help="folder for power_report.txt and power_classes.tsv")
    parser.add_argument("--title", default="Power by unit and class")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="power that sign-off adds to each macro, mW")
    args = parser.parse_args()

    try:
        rows = read_table(args.instances)
        netlist = read_netlist(args.netlist)
        table_only = match_instances(rows, netlist, args.instances)
        result = classify(rows, netlist)
        sums = summarize(rows, result)
        table, check_lines = check_sums(rows, sums, args.instances)
    except InputError as error:
        print(f"power_report: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    write_report(os.path.join(args.out, "power_report.txt"), args.title, args, rows, netlist, result, sums, table,
                 check_lines, table_only)
    write_classes(os.path.join(args.out, "power_classes.tsv"), sums)
    print(f"power_report: {len(rows)} instances, {table[3] * 1e3:.3f} mW, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
