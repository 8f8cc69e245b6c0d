# Distance from each SRAM read pin to the register that takes its data, through buffers and
# inverters, in a routed DEF: python3 scripts/read_distances.py DEF MACRO_LEF...
import collections
import re
import statistics
import sys

def_file = sys.argv[1]
text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# components and nets
components = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
    name, master, x, y, orient = found.groups()
    components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
nets = {}
net_of = {}
section = text[text.index("\nNETS"):text.index("END NETS")]
for found in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
    name, body = found.groups()
    pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0].split("+ USE")[0])
    nets[name] = pins
    for pin in pins:
        net_of[pin] = name

# read pins of each macro
macros = {}
for lef_file in sys.argv[2:]:
    lef = open(lef_file).read()
    master = re.search(r"MACRO (\S+)", lef).group(1)
    height = float(re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).group(2))
    pins = {}
    for found in re.finditer(r"PIN (dout\d\[\d+\])\s.*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", lef, re.S):
        x0, y0, x1, y1 = map(float, found.groups()[1:])
        pins[found.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    macros[master] = (height, pins)

if not macros:
    sys.exit("no macro LEF")
results = collections.defaultdict(list)
for name, (master, x, y, orient) in components.items():
    if master not in macros:
        continue
    height, pins = macros[master]
    for pin, (pin_x, pin_y) in pins.items():
        net = net_of.get((name, pin))
        if net is None:
            continue
        at_x = x + pin_x
        at_y = y + (height - pin_y if orient in ("FS", "MX") else pin_y)
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, load_pin in nets.get(net, []):
                load = components.get(instance)
                if instance == name or load is None:
                    continue
                if re.search(r"__(clk)?(buf|inv|dlygate|dlymetal)", load[0]) and load_pin == "A":
                    pending += [(net_of[(instance, out)], depth + 1) for out in ("X", "Y") if (instance, out) in net_of]
                elif re.search(r"__s?e?df", load[0]):
                    results[name].append((abs(load[1] - at_x) + abs(load[2] - at_y), depth))

if not results:
    sys.exit("no read register found")
print(f"read registers of {def_file}: distance from the read pin (x plus y, um)")
for name in sorted(results):
    distances = [distance for distance, _ in results[name]]
    behind = sum(1 for _, depth in results[name] if depth)
    print(f"{name:45s} registers {len(distances):3d} behind repeaters {behind:3d} "
          f"median {statistics.median(distances):6.0f} largest {max(distances):6.0f}")
