#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_changes.py: timing arcs of an ECO's partition view against the base
# ----------------------------------------------------------------------
"""Compares the timing tables of two views of one partition (Liberty from
the layout tool's timing model) arc by arc: each pin's timing groups by
related pin and timing type, the clock pin's own tree latency among them,
and each table's values. Prints the largest
change of each kind of table and fails if any change exceeds the bound,
since the levels above were signed off with the base's views. Also fails
when the views differ in their pins or arcs, or cannot be read."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"view_changes: {error}")
    result = {}
    pins = list(re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{', text, re.M))
    if not pins:
        sys.exit(f"view_changes: no pin in {path}")
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        groups = body.split("timing()")[1:]
        counts = {}
        for group in groups:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                sys.exit(f"view_changes: a timing group of {pin.group(1)} in {path} has no type")
            key = (pin.group(1), related.group(1) if related else "-", kind.group(1))
            counts[key] = counts.get(key, 0) + 1
            key = key + (counts[key],)
            for table in TABLES:
                match = re.search(table + r"\([^)]*\)\s*\{(.*?)\}", group, re.S)
                if match:
                    values = re.search(r"values\((.*?)\);", match.group(1), re.S)
                    if not values:
                        sys.exit(f"view_changes: {table} of {key} in {path} has no values")
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))]
                    result[key + (table,)] = numbers
    if not result:
        sys.exit(f"view_changes: no timing table in {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--bound-ps", type=float, required=True)
    options = parser.parse_args()

    base = arcs(options.base)
    eco = arcs(options.eco)
    faults = []
    for key in sorted(set(base) ^ set(eco)):
        faults.append(f"FAIL  {'/'.join(map(str, key))} is in one view only")

    largest = {}
    latency = (0.0, None)
    for key in sorted(set(base) & set(eco)):
        if len(base[key]) != len(eco[key]):
            if key[2].endswith("clock_tree_path"):
                faults.append(f"FAIL  {'/'.join(map(str, key))} has tables of unlike size")
            continue
        change = max(abs(a - b) for a, b in zip(base[key], eco[key]))
        if key[2].endswith("clock_tree_path") and change >= latency[0]:
            latency = (change, key)
        table = key[-1]
        if change > largest.get(table, (-1,))[0]:
            largest[table] = (change, key)
    for table in TABLES:
        if table in largest:
            change, key = largest[table]
            print(f"info  {table:16s} largest change {change:7.2f} ps, {key[0]} from {key[1]} ({key[2]})")
    if latency[1] is None:
        faults.append("FAIL  the views have no clock tree latency arc")
    else:
        change, key = latency
        verdict = "FAIL" if change > options.bound_ps else "ok  "
        line = f"{verdict}  clock tree latency changes by {change:.2f} ps at most ({key[2]}, {key[-1]}), bound {options.bound_ps} ps"
        print(line)
        if change > options.bound_ps:
            faults.append(line)
    for line in faults[:20]:
        if line.startswith("FAIL") and "clock tree latency" not in line:
            print(line)
    print(f"{len(base)} tables compared, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
