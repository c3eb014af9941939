#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_mix.py: threshold-voltage mix of a level's netlist
# ----------------------------------------------------------------------
"""Counts the standard cells of a level's netlist by threshold voltage and
fails when the SLVT share is over the limit. Physical cells, memories and
partitions are not counted. Exits 1 on a cell that it cannot place in a
flavor and on any netlist that it cannot read."""

import argparse
import fnmatch
import re
import sys

from verilog_netlist import NetlistError, read_netlists

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL_*", "FILLER*", "DECAP*")
MACROS = ("fakeram_*",)


def count(module, modules):
    counts = {name: 0 for name in NAMES.values()}
    for instance in module.instances:
        if instance.cell in modules:
            continue
        if any(fnmatch.fnmatchcase(instance.cell, pattern) for pattern in PHYSICAL + MACROS):
            continue
        match = FLAVOR.search(instance.cell)
        if not match:
            raise NetlistError(f"{instance.name}: no threshold voltage in the cell name {instance.cell}")
        counts[NAMES[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then each partition's")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share, in percent")
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in the netlists")
        own = count(modules[options.top], modules)
        flat = dict(own)
        for instance in modules[options.top].instances:
            if instance.cell in modules:
                for name, value in count(modules[instance.cell], modules).items():
                    flat[name] += value
    except (OSError, NetlistError) as error:
        print(f"FAIL  vt mix: {error}")
        return 1

    faults = 0
    for label, counts in (("level", own), ("flat", flat)):
        if label == "flat" and flat == own:
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL  vt mix: no standard cell in the {label} count")
            return 1
        shares = "  ".join(f"{name} {value} ({100.0 * value / total:.1f}%)"
                           for name, value in counts.items() if value or name != "SRAM")
        print(f"{label:5s} {total} cells  {shares}")
        share = 100.0 * counts["SLVT"] / total
        verdict = "FAIL" if share > options.slvt_limit else "ok  "
        faults += verdict == "FAIL"
        print(f"{verdict}  {options.top} {label} SLVT share {share:.1f}%  limit {options.slvt_limit:.1f}%")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
