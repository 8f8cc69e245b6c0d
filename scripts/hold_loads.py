#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_report  # noqa: E402

HOLD_NAME = re.compile(r"^hold\d+$")
FLOP = re.compile(r"__s?e?df")


def end_kind(netlist, instance_name, pin):
    if instance_name == "port":
        return "output port"
    cell = netlist.instances[instance_name].cell
    if pin in ("SCD",) and FLOP.search(cell):
        return "scan input (SCD)"
    if pin == "D" and FLOP.search(cell):
        return "data input (D)"
    if pin == "DE" and FLOP.search(cell):
        return "load enable (DE)"
    if pin in ("RESET_B", "SET_B") and FLOP.search(cell):
        return "reset or set"
    if power_report.MACRO.search(cell):
        return "SRAM pin"
    if "__dl" in cell:
        return "latch input"
    return "logic input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlist = power_report.read_netlist(args.netlist)
    except power_report.InputError as error:
        print(error, file=sys.stderr)
        return 1

    holds = [instance for name, instance in netlist.instances.items() if HOLD_NAME.match(name)]
    if not holds:
        print(f"{args.netlist}: no cell named hold*", file=sys.stderr)
        return 1
    ends = collections.Counter()
    buffers = collections.Counter()
    for instance in holds:
        outputs = [net for pin in instance.outputs for net in instance.pins[pin]]
        if len(outputs) != 1:
            print(f"{args.netlist}:{instance.line}: hold buffer {instance.name} has {len(outputs)} outputs", file=sys.stderr)
            return 1
        kinds = set()
        for load, pin in netlist.loads[outputs[0]]:
            if load != "port" and HOLD_NAME.match(load):
                continue
            kind = end_kind(netlist, load, pin)
            kinds.add(kind)
            ends[kind] += 1
        if not kinds:
            kinds = {"another hold buffer only"}
        for kind in kinds:
            buffers[kind] += 1

    lines = [f"hold buffers in {args.netlist}: {len(holds)}", "",
             "end pin kind              chain ends  buffers driving it"]
    for kind in sorted(set(ends) | set(buffers)):
        lines.append(f"{kind:<24}  {ends[kind]:>10}  {buffers[kind]:>18}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
