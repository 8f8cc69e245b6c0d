import argparse
import collections
import math
import os
import re
import sys
import time

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser(description="Draws a placed or routed DEF coloured by unit and by clock domain.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF views")
parser.add_argument("--out", required=True, help="prefix of OUT_units.png, OUT_domains.png and their tables")
parser.add_argument("--stage", required=True, help="name of the layout in the titles")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--run", default="", help="name of the layout run, for the captions")
args = parser.parse_args()
started = time.time()


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# cell and macro views
masters = {}
for path in args.lef:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL"})
            elif words[0] == "END" and len(words) > 1 and pin is not None:
                pin = None
            elif words[0] == "END" and len(words) > 1:
                macro = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
if not masters:
    fail("no MACRO in the LEF views")

with open(args.def_file) as handle:
    text = handle.read()


def section(name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if start is None or end < 0:
        fail(f"no {name} section in {args.def_file}")
    return int(start.group(1)), text[start.end():end]


dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
design_line = re.search(r"^DESIGN (\S+) ;", text, re.M)
if design_line is None:
    fail("no DESIGN")
design = design_line.group(1)
die_points = re.search(r"^DIEAREA ([^;]*);", text, re.M)
if die_points is None:
    fail("no DIEAREA")
die_numbers = [int(value) / dbu for value in re.findall(r"-?\d+", die_points.group(1))]
die = (min(die_numbers[0::2]), min(die_numbers[1::2]), max(die_numbers[0::2]), max(die_numbers[1::2]))

# components
count, body = section("COMPONENTS")
entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M)
if len(entries) != count:
    fail(f"{len(entries)} components read, the DEF declares {count}")
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
cells = []
macros = []
physical = collections.Counter()
unplaced = []
index_of = {}
for name, master_name, rest in entries:
    master = masters.get(master_name)
    if master is None:
        fail(f"{name} is a {master_name}, which no LEF view holds")
    if not any(pin["use"] not in ("POWER", "GROUND") for pin in master["pins"].values()):
        physical[master_name.split("__")[-1].rsplit("_", 1)[0]] += 1
        continue
    found = placement.search(rest)
    if found is None:
        unplaced.append(name)
        continue
    width, height = master["size"]
    if found.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(found.group(1)) / dbu, int(found.group(2)) / dbu
    cell = {"name": name, "path": name.replace("\\", ""), "master": master_name, "box": (x, y, x + width, y + height),
            "area": width * height, "outputs": [], "inputs": []}
    if master["class"] == "BLOCK":
        macros.append(cell)
    else:
        index_of[name] = len(cells)
        cells.append(cell)
if unplaced:
    fail(f"{len(unplaced)} components are not placed, {unplaced[0]} first")
if not cells:
    fail("no standard cells placed")

# ports
count, body = section("PINS")
entries = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)([^;]*);", body, re.M)
if len(entries) != count:
    fail(f"{len(entries)} pins read, the DEF declares {count}")
ports = {}
for name, net, rest in entries:
    found = placement.search(rest)
    ports[name] = {"net": net, "at": (int(found.group(1)) / dbu, int(found.group(2)) / dbu) if found else None}
for clock in ("core_clk", "mod_clk", "fab_clk", "scan_clk"):
    if clock not in ports or ports[clock]["at"] is None:
        fail(f"no placed pin {clock}")

# nets, cut before the routing of each
macro_of = {macro["name"]: macro for macro in macros}
count, body = section("NETS")
entries = re.findall(r"^\s*-\s+(\S+)([^;]*);", body, re.M)
if len(entries) != count:
    fail(f"{len(entries)} nets read, the DEF declares {count}")
terminal = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
drivers = {}
sinks = collections.defaultdict(list)
for net, rest in entries:
    connections = rest.split("+", 1)[0]
    found = terminal.findall(connections)
    if len(found) != connections.count("("):
        fail(f"unparsed connections of net {net}")
    for instance, pin in found:
        if instance == "PIN":
            continue
        if instance in index_of:
            cell = cells[index_of[instance]]
        elif instance in macro_of:
            cell = macro_of[instance]
        else:
            fail(f"net {net} reaches {instance}, which is no component")
        direction = masters[cell["master"]]["pins"].get(pin)
        if direction is None:
            fail(f"{cell['master']} has no pin {pin}")
        if direction["direction"] == "OUTPUT":
            drivers[net] = (instance, pin)
            cell["outputs"].append(net)
        else:
            sinks[net].append((instance, pin))
            cell["inputs"].append(net)

# units and their colours
UNITS = [
    ("front decimator", "#f58231", ["u_front_decimator"]),
    ("sample FIFO", "#9a6324", ["u_sample_fifo"]),
    ("channel filter", "#4363d8", ["u_channel_filter"]),
    ("chip timer", "#000075", ["u_chip_timer"]),
    ("finger 0", "#e6194b", ["g_finger[0].u_finger"]),
    ("finger 1", "#3cb44b", ["g_finger[1].u_finger"]),
    ("finger 2", "#911eb4", ["g_finger[2].u_finger"]),
    ("combiner", "#f032e6", ["u_combiner"]),
    ("stream arbiter", "#469990", ["u_stream_arbiter"]),
    ("output FIFO", "#808000", ["u_output_fifo"]),
    ("config FIFO", "#800000", ["u_config_fifo"]),
    ("config decoder", "#22b8d8", ["u_config_decoder"]),
    ("stream ports", "#d4a000", ["u_axis_input", "u_axis_output"]),
    ("synchronizers", "#7000c0", ["u_core_reset_sync", "u_mod_reset_sync", "u_fab_reset_sync",
                                  "u_sample_fifo_wr_reset_sync", "u_sample_fifo_rd_reset_sync",
                                  "u_config_fifo_wr_reset_sync", "u_config_fifo_rd_reset_sync",
                                  "u_gsm_mode_sync", "u_reply_waiting_sync"]),
    ("clock switches", "#000000", ["u_core_clock_switch", "u_mod_clock_switch", "u_fab_clock_switch"]),
    ("scan lockup latches", "#e6194b", ["scan lockup latches"]),
    ("clock tree", "#303030", ["clock tree"]),
    ("repair, no unit", "#7fd6a4", ["repair, no unit"]),
    ("other", "#b0b0b0", ["other"]),
]
# the four-finger derivative's fourth finger
if re.search(r"g_finger\\?\[3\\?\]", text):
    UNITS.insert(7, ("finger 3", "#a0c810", ["g_finger[3].u_finger"]))
DOMAINS = [
    ("core_clk", "#4363d8"),
    ("mod_clk", "#f58231"),
    ("fab_clk", "#3cb44b"),
    ("scan_clk", "#911eb4"),
    ("other", "#b0b0b0"),
]
# groups of a few cells, drawn as rings to be seen
RINGED = {"synchronizers", "clock switches", "scan lockup latches"}
SWITCHES = {"u_core_clock_switch", "u_mod_clock_switch", "u_fab_clock_switch"}
group_of_unit = {unit: label for label, _, units in UNITS for unit in units}
top_instance = re.compile(r"(g_finger\[\d+\]\.u_finger|u_\w+)\.")
repair_name = re.compile(r"(rebuffer|hold|load_slew|max_cap|max_length|port_buffer|antbuf|antload|ANTENNA_|split|wire)\d")
clock_pins = {"CLK", "CLK_N", "GATE", "GATE_N"}
for cell in cells:
    named = top_instance.match(cell["path"])
    cell["unit"] = named.group(1) if named else None
    if cell["path"].startswith("scan_lockup_"):
        cell["unit"] = "scan lockup latches"
    pins = masters[cell["master"]]["pins"]
    cell["gate"] = "GCLK" in pins
    cell["register"] = bool(clock_pins & set(pins)) and not cell["gate"]
    cell["transparent"] = (len(cell["outputs"]) == 1 and not cell["gate"] and not cell["register"]
                           and re.search(r"__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)", cell["master"]) is not None)


def macro_port(pin):
    found = re.match(r"[a-z_]+?([01])(\[|$)", pin)
    return found.group(1) if found else None


# Clocks are traced from their pins through buffers, inverters, clock gates and the clock switches.
# scan_clk stops at the switches, so its cells are those of the shift distribution alone.
net_domain = {}
register_domain = collections.defaultdict(set)
macro_domain = collections.defaultdict(dict)
for clock in ("core_clk", "mod_clk", "fab_clk", "scan_clk"):
    pending = [ports[clock]["net"]]
    while pending:
        net = pending.pop()
        if net in net_domain:
            continue
        net_domain[net] = clock
        for instance, pin in sinks.get(net, []):
            if instance in macro_of:
                if pin.startswith("clk"):
                    macro_domain[instance][macro_port(pin)] = clock
                continue
            cell = cells[index_of[instance]]
            switch = cell["unit"] in SWITCHES
            if switch and clock == "scan_clk":
                continue
            if cell["gate"] and pin == "CLK" or cell["transparent"] or switch:
                pending.extend(cell["outputs"])
            elif cell["register"] and pin in clock_pins:
                register_domain[instance].add(clock)


# Logic takes the label of the cells it drives, by majority, and where it drives nothing labelled
# (an output port, a diode) that of the other cells on its input nets. Sinks are labelled before
# their drivers, so every cell votes with its final label. A loop through unlabelled registers is
# cut where it closes.
def label_by_fanout(fixed, sink_label):
    label = dict(fixed)
    how = {index: "name" for index in fixed}
    seen = set(fixed)
    for start in range(len(cells)):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if expanded:
                votes = collections.Counter()
                for net in cells[index]["outputs"]:
                    for instance, pin in sinks.get(net, []):
                        vote = sink_label(label, instance, pin)
                        if vote is not None:
                            votes[vote] += 1
                if votes:
                    label[index] = max(sorted(votes), key=votes.get)
                    how[index] = "fanout" if len(votes) == 1 else "fanout majority"
                continue
            if index in seen:
                continue
            seen.add(index)
            stack.append((index, True))
            for net in cells[index]["outputs"]:
                for instance, _ in sinks.get(net, []):
                    following = index_of.get(instance)
                    if following is not None and following not in seen:
                        stack.append((following, False))
    changed = True
    while changed:
        changed = False
        for index, cell in enumerate(cells):
            if index in label:
                continue
            votes = collections.Counter()
            for net in cell["inputs"]:
                for instance, pin in sinks[net] + ([drivers[net]] if net in drivers else []):
                    vote = None if instance == cell["name"] else sink_label(label, instance, pin)
                    if vote is not None:
                        votes[vote] += 1
            if votes:
                label[index] = max(sorted(votes), key=votes.get)
                how[index] = "input nets"
                changed = True
    return label, how


clock_tree = {index for index, cell in enumerate(cells)
              if not cell["unit"] and any(net in net_domain for net in cell["outputs"])}


def unit_of_sink(label, instance, pin):
    if instance in macro_of:
        return macro_of[instance]["unit"]
    index = index_of[instance]
    return None if index in clock_tree else label.get(index)


for macro in macros:
    named = top_instance.match(macro["path"])
    macro["unit"] = named.group(1) if named else None
units, unit_how = label_by_fanout({index: cell["unit"] for index, cell in enumerate(cells) if cell["unit"]}, unit_of_sink)
for index, cell in enumerate(cells):
    unit, cell["how"] = units.get(index), unit_how.get(index, "none")
    if index in clock_tree:
        unit, cell["how"] = "clock tree", "clock net"
    elif unit is None:
        unit = "other"
    elif not cell["unit"] and repair_name.match(cell["path"]) and cell["how"] == "fanout majority":
        unit, cell["how"] = "repair, no unit", "loads in several units"
    cell["row"] = unit
    cell["group"] = group_of_unit.get(unit, "other")

fixed_domains = {}
for index, cell in enumerate(cells):
    driven = {net_domain[net] for net in cell["outputs"] if net in net_domain}
    if cell["register"] and len(register_domain[cell["name"]]) == 1:
        fixed_domains[index] = next(iter(register_domain[cell["name"]]))
    elif not cell["register"] and len(driven) == 1:
        fixed_domains[index] = next(iter(driven))


# A macro port with no clock of its own (port 1, tied off) counts in the clock of the other port.
def domain_of_sink(label, instance, pin):
    if instance in macro_of:
        clocks = macro_domain[instance]
        if macro_port(pin) in clocks:
            return clocks[macro_port(pin)]
        return next(iter(clocks.values())) if len(clocks) == 1 else None
    index = index_of[instance]
    return None if cells[index]["register"] and index not in fixed_domains else label.get(index)


domains, domain_how = label_by_fanout(fixed_domains, domain_of_sink)
for index, cell in enumerate(cells):
    cell["domain"] = domains.get(index, "other")
    cell["domain_how"] = domain_how.get(index, "none")
    if index in fixed_domains:
        cell["domain_how"] = "clock pin" if cell["register"] else "clock net"
    elif cell["register"]:
        cell["domain"], cell["domain_how"] = "other", "no single clock"
    if cell["domain"] not in dict(DOMAINS):
        cell["domain"] = "other"
labelled = time.time()

# tables
core_clk_at = ports["core_clk"]["at"]
stage_name = os.path.join(*os.path.normpath(args.def_file).split(os.sep)[-2:])
source = f"{stage_name} of run {args.run}" if args.run else stage_name


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def write_table(path, title, heading, rows, notes):
    columns = ("cells", "area_um2", "x_mean", "x_min", "x_max", "y_mean", "y_min", "y_max", "registers",
               "register_to_core_clk_um")
    width = max(len(name) for name, _ in rows) + 2
    with open(path, "w") as table:
        table.write(f"{title}\n")
        table.write(f"written by flow/picture_units.py from {source}\n")
        table.write("Positions are cell centres in um. Register distances are straight lines to the core_clk pin at "
                    f"({core_clk_at[0]:.1f}, {core_clk_at[1]:.1f}).\n\n")
        table.write(f"{heading:<{width}}" + " ".join(f"{column:>9}" for column in columns) + "\n")
        for name, members in rows:
            if not members:
                table.write(f"{name:<{width}}{0:>9d} {0:>9d}" + f"{'-':>10}" * 6 + f" {0:>9d} {'-':>9}\n")
                continue
            xs, ys = zip(*(centre(cell["box"]) for cell in members))
            distances = [math.dist(centre(cell["box"]), core_clk_at) for cell in members if cell["register"]]
            table.write(f"{name:<{width}}{len(members):>9d} {sum(cell['area'] for cell in members):>9.0f} "
                        + " ".join(f"{value:>9.1f}" for value in (sum(xs) / len(xs), min(xs), max(xs),
                                                                   sum(ys) / len(ys), min(ys), max(ys)))
                        + f" {len(distances):>9d} "
                        + (f"{sum(distances) / len(distances):>9.1f}" if distances else f"{'-':>9}") + "\n")
        table.write(f"{'total':<{width}}{len(cells):>9d} {sum(cell['area'] for cell in cells):>9.0f}\n\n")
        for note in notes:
            table.write(note + "\n")


physical_note = "physical cells, not drawn: " + (", ".join(f"{count} {name}" for name, count in sorted(physical.items()))
                                                 if physical else "none")
by_row = collections.defaultdict(list)
for cell in cells:
    by_row[cell["row"]].append(cell)
known = [unit for _, _, members in UNITS for unit in members]
unlisted = sorted(unit for unit in by_row if unit not in known)
how_counts = collections.Counter(cell["how"] for cell in cells)
write_table(f"{args.out}_units.txt", f"{design} {args.stage}, standard cells by unit", "unit",
            [(unit, by_row[unit]) for unit in known if unit in by_row] + [(unit, by_row[unit]) for unit in unlisted], [
    "Registers and other named cells take the unit of their hierarchical name. Logic takes the unit of",
    "the cells it drives, by majority, or else that of the other cells on its input nets. A repair",
    "buffer whose loads lie in several units is counted apart, and so are the cells that drive clock",
    "nets.",
    "attribution: " + ", ".join(f"{how_counts[how]} by {how}" for how in sorted(how_counts)),
    f"units with no colour of their own, drawn grey: {', '.join(unlisted) if unlisted else 'none'}",
    f"cells in no unit, drawn grey: {len(by_row['other'])}",
    physical_note,
    "macros: " + ", ".join(macro["path"] for macro in macros),
])

by_domain = collections.defaultdict(list)
for cell in cells:
    by_domain[cell["domain"]].append(cell)
domain_how_counts = collections.Counter(cell["domain_how"] for cell in cells)
registers = [cell for cell in cells if cell["register"]]
write_table(f"{args.out}_domains.txt", f"{design} {args.stage}, standard cells by clock domain", "domain",
            [(domain, by_domain[domain]) for domain, _ in DOMAINS], [
    "Domains are read from the netlist's clock nets. A register takes the clock that reaches its clock",
    "pin through buffers, inverters, clock gates and the clock switches, and a cell that drives a clock",
    "net takes that net's clock. Logic takes the domain of the cells it drives, by majority, or else",
    "that of the other cells on its input nets. A macro port without a clock counts in the clock of",
    "the macro's other port. scan_clk holds the cells that carry scan_clk to the clock switches.",
    "attribution: " + ", ".join(f"{domain_how_counts[how]} by {how}" for how in sorted(domain_how_counts)),
    f"registers reached by two clocks, drawn grey: {sum(1 for cell in registers if len(register_domain[cell['name']]) > 1)}",
    f"registers reached by no clock, drawn grey: {sum(1 for cell in registers if not register_domain[cell['name']])}",
    f"cells in no domain, drawn grey: {len(by_domain['other'])}",
    physical_note,
    "macros: " + ", ".join(f"{macro['path']} " + "/".join(clock for _, clock in sorted(macro_domain[macro['name']].items()))
                           for macro in macros),
])

# pictures, laid out in pixels of the image, with text of a fixed size
die_width = die[2] - die[0]
pad, gap, row_height, char_width = 12, 14, 20, 11
scale = (args.width - 2 * pad) / die_width


def colour(value):
    return int(value[1:], 16)


def draw(path, title, caption, legend, colours, group_of, rings, macro_lines):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = len(layers) + 1
        return top.shapes(layout.layer(layers[name], 0))

    def write(words, x, y, halign=kdb.HAlign.HAlignLeft, backed=False):
        label = kdb.DText(words, kdb.DTrans(x, y))
        label.halign, label.valign = halign, kdb.VAlign.VAlignBottom
        shapes("text").insert(label)
        if backed:
            width, height = (len(words) * char_width + 4) / scale, 16 / scale
            left = {kdb.HAlign.HAlignLeft: x, kdb.HAlign.HAlignCenter: x - width / 2, kdb.HAlign.HAlignRight: x - width}[halign]
            shapes("backing").insert(kdb.DBox(left - 2 / scale, y - 2 / scale, left + width, y + height))

    for cell in cells:
        shapes(group_of(cell)).insert(kdb.DBox(*cell["box"]))
    ring = 4 / scale
    for cell in cells:
        if group_of(cell) in rings:
            x, y = centre(cell["box"])
            shapes("ring " + group_of(cell)).insert(kdb.DBox(x - ring, y - ring, x + ring, y + ring))

    for macro in macros:
        shapes("macro").insert(kdb.DBox(*macro["box"]))
        x, y = centre(macro["box"])
        lines = macro_lines(macro)
        for number, line in enumerate(lines):
            write(line, x, y + (len(lines) / 2 - number - 1) * 16 / scale, kdb.HAlign.HAlignCenter)

    shapes("die").insert(kdb.DBox(*die))
    tick = 6 / scale
    for clock in ("core_clk", "mod_clk", "fab_clk", "scan_clk"):
        x, y = ports[clock]["at"]
        shapes("pin").insert(kdb.DBox(x - tick, y - tick, x + tick, y + tick))
        if x <= die[0] + tick:
            write(clock, x + tick, y + 2 * tick, backed=True)
        elif x >= die[2] - tick:
            write(clock, x - tick, y + 2 * tick, kdb.HAlign.HAlignRight, backed=True)
        else:
            half = (len(clock) * char_width / 2 + 4) / scale
            write(clock, min(max(x, die[0] + half), die[2] - half), y + 2 * tick, kdb.HAlign.HAlignCenter, backed=True)

    left, right = die[0] - pad / scale, die[2] + pad / scale
    write(title, die[0], die[3] + gap / scale / 2)
    swatch = 12 / scale
    entries = [f"{name} ({count})" for name, count in legend]
    columns = max(1, int((args.width - 2 * pad) // (max(map(len, entries)) * char_width + 26)))
    per_column = math.ceil(len(legend) / columns)
    column_width = die_width / columns
    for number, ((name, _), entry) in enumerate(zip(legend, entries)):
        x = die[0] + number // per_column * column_width
        y = die[1] - (gap + (number % per_column + 1) * row_height) / scale
        if name in rings:
            shapes("ring " + name).insert(kdb.DBox(x, y, x + swatch, y + swatch))
        else:
            shapes(name).insert(kdb.DBox(x, y, x + swatch, y + swatch))
        write(entry, x + 1.6 * swatch, y)
    y = die[1] - (gap + (per_column + 1) * row_height) / scale
    for line in caption:
        y -= row_height / scale
        write(line, die[0], y)
    bottom, upper = y - pad / scale, die[3] + (gap + 26) / scale

    view = klay.LayoutView()
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                        ("drawing-workers", "1"), ("text-color", "#000000"), ("default-font-size", "2"),
                        ("text-lazy-rendering", "false"), ("text-visible", "true")):
        view.set_config(name, value)
    view.show_layout(layout, False)
    view.clear_layers()
    # later layers of the list are drawn over earlier ones
    order = [name for name in colours if name in layers] + ["macro"]
    order += ["ring " + name for name in colours if "ring " + name in layers] + ["die", "pin", "backing", "text"]
    for name in order:
        node = klay.LayerPropertiesNode()
        node.source = f"{layers[name]}/0"
        node.dither_pattern, node.width = 0, 0
        if name == "macro":
            node.fill_color, node.frame_color, node.width = 0xe8e8e8, 0x404040, 2
        elif name.startswith("ring "):
            node.frame_color, node.dither_pattern, node.width = colour(colours[name[5:]]), 1, 2
        elif name == "die":
            node.frame_color, node.dither_pattern, node.width = 0x000000, 1, 2
        elif name == "backing":
            node.fill_color = node.frame_color = 0xffffff
        elif name in ("pin", "text"):
            node.fill_color = node.frame_color = 0x000000
        else:
            node.fill_color = node.frame_color = colour(colours[name])
            node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = round(args.width * (upper - bottom) / (right - left))
    view.save_image_with_options(path, args.width, height, 1, 2, 0, kdb.DBox(left, bottom, right, upper), False)


# macro labels: unit and instance
def macro_name(macro):
    parts = macro["path"].split(".")
    return [group_of_unit.get(macro["unit"], macro["unit"] or ""), parts[-2] if len(parts) > 1 else parts[0]]


group_counts = collections.Counter(cell["group"] for cell in cells)
draw(f"{args.out}_units.png", f"{design} {args.stage}, standard cells by unit",
     [f"drawn by flow/picture_units.py from {source}",
      "Logic takes the unit of the cells it drives. Small groups are drawn as rings."],
     [(label, group_counts[label]) for label, _, _ in UNITS], {label: value for label, value, _ in UNITS},
     lambda cell: cell["group"], RINGED, macro_name)

domain_counts = collections.Counter(cell["domain"] for cell in cells)
draw(f"{args.out}_domains.png", f"{design} {args.stage}, standard cells by clock domain",
     [f"drawn by flow/picture_units.py from {source}",
      "Registers take the clock at their clock pin, logic the domain it drives."],
     [(domain, domain_counts[domain]) for domain, _ in DOMAINS], dict(DOMAINS), lambda cell: cell["domain"], {"scan_clk"},
     lambda macro: macro_name(macro) + [" ".join(clock for _, clock in sorted(macro_domain[macro["name"]].items()))])

print(f"{len(cells)} cells, {len(macros)} macros, {group_counts['other']} in no unit, "
      f"{domain_counts['other']} in no domain")
print(f"read and labelled in {labelled - started:.1f} s, drawn in {time.time() - labelled:.1f} s")
