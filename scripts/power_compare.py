#!/usr/bin/env python3

import argparse
import collections
import math
import re
import sys

COLUMNS = ("unit", "class", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw")
VALUES = COLUMNS[3:]


class InputError(Exception):
    pass


def fail(path, line, text):
    raise InputError(f"{path}:{line}: {text}" if line else f"{path}: {text}")


def read_classes(path):
    sums = {}
    try:
        handle = open(path, encoding="utf-8", newline="\n")
    except OSError as error:
        fail(path, None, f"cannot open the class sums ({error.strerror})")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail(path, 1, f"missing column {column}")
        for column in header:
            if column not in COLUMNS:
                fail(path, 1, f"unknown column {column!r}")
            if header.count(column) > 1:
                fail(path, 1, f"column {column} appears twice")
        index = {name: position for position, name in enumerate(header)}

        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(path, number, f"unparsed line, {len(fields)} tab-separated fields where the header has {len(header)}")
            unit = fields[index["unit"]]
            kind = fields[index["class"]]
            if not unit or not kind:
                fail(path, number, "unparsed line, empty unit or class")
            text = fields[index["count"]]
            if not text.isdigit():
                fail(path, number, f"count is not a whole number: {text!r}")
            values = [int(text)]
            for column in VALUES:
                text = fields[index[column]]
                try:
                    value = float(text)
                except ValueError:
                    fail(path, number, f"{column} is not a number: {text!r}")
                if not math.isfinite(value):
                    fail(path, number, f"{column} is not a finite number: {text!r}")
                values.append(value)
            if (unit, kind) in sums:
                fail(path, number, f"unit {unit} and class {kind} appear again")
            sums[(unit, kind)] = values
    if not sums:
        fail(path, 2, "no rows after the header")
    return sums


def grouped(sums, position):
    result = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for key, values in sums.items():
        for index, value in enumerate(values):
            result[key[position] if position is not None else key][index] += value
    return result


def render(headers, body, names):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *body)]
    aligns = ["<"] * names + [">"] * (len(headers) - names)
    lines = []
    for row in [headers] + body:
        lines.append("  ".join(f"{str(item):{align}{width}}" for item, align, width in zip(row, aligns, widths)).rstrip())
        if row is headers:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def natural(key):
    names = key if isinstance(key, tuple) else (key,)
    return [[int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)] for name in names]


def comparison(before, after, labels):
    body = []
    for key in sorted(set(before) | set(after), key=natural):
        old = before.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        new = after.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        names = list(key) if isinstance(key, tuple) else [key]
        body.append(names + [old[0], new[0], f"{new[0] - old[0]:+d}", f"{old[4]:.3f}", f"{new[4]:.3f}",
                             f"{new[4] - old[4]:+.3f}", f"{new[1] - old[1]:+.3f}", f"{new[2] - old[2]:+.3f}",
                             f"{new[3] - old[3]:+.3f}"])
    headers = labels + ["cells before", "cells after", "change", "total mW before", "total mW after",
                        "difference mW", "internal", "switching", "leakage"]
    return render(headers, body, len(labels))


def mismatches(before, after, limit):
    found = []
    for key in sorted(set(before) | set(after), key=natural):
        old = before.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        new = after.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        if new[0] != old[0]:
            found.append(f"{key[0]} {key[1]}: {old[0]} cells before, {new[0]} after")
        for index, column in enumerate(VALUES, start=1):
            if abs(new[index] - old[index]) > limit:
                found.append(f"{key[0]} {key[1]}: {column} {old[index]:.9f} before, {new[index]:.9f} after")
    return found


def main():
    parser = argparse.ArgumentParser(description="Two power reports' sums by unit and class, with the difference in mW.")
    parser.add_argument("--before", required=True, help="power_classes.tsv of the earlier run")
    parser.add_argument("--after", required=True, help="power_classes.tsv of the later run")
    parser.add_argument("--out", required=True, help="comparison table to write")
    parser.add_argument("--max-difference", type=float, metavar="MW",
                        help="fail where a unit and class moves by more than this, or changes its cell count")
    args = parser.parse_args()

    try:
        before = read_classes(args.before)
        after = read_classes(args.after)
    except InputError as error:
        print(f"power_compare: {error}", file=sys.stderr)
        return 1

    old_total = math.fsum(values[4] for values in before.values())
    new_total = math.fsum(values[4] for values in after.values())
    out = ["Power before and after", "======================", ""]
    out.append(f"before  {args.before}  {old_total:.3f} mW")
    out.append(f"after   {args.after}  {new_total:.3f} mW")
    out.append(f"difference  {new_total - old_total:+.3f} mW")
    out.append("")
    out += ["By class", "--------", ""] + comparison(grouped(before, 1), grouped(after, 1), ["class"]) + [""]
    out += ["By unit", "-------", ""] + comparison(grouped(before, 0), grouped(after, 0), ["unit"]) + [""]
    out += ["By unit and class", "-----------------", ""] + comparison(before, after, ["unit", "class"])
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"power_compare: {old_total:.3f} mW before, {new_total:.3f} mW after, {new_total - old_total:+.3f} mW, written to {args.out}")

    if args.max_difference is not None:
        found = mismatches(before, after, args.max_difference)
        for text in found[:20]:
            print(f"power_compare: {text}", file=sys.stderr)
        if found:
            print(f"power_compare: {len(found)} differences beyond {args.max_difference} mW or in cell count", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
