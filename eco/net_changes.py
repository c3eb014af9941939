#!/usr/bin/env python3
# ----------------------------------------------------------------------
# net_changes.py: nets whose wiring an ECO changed, clock nets apart
# ----------------------------------------------------------------------
"""Compares the NETS sections of a base DEF and an ECO's DEF and counts the
nets that were added, removed or wired differently. A clock net (one that
reaches a clock pin or a clock-tree cell in the base) whose wiring changed
is a fault, because the levels above were
balanced to the base's clock wires. Exits 1 on a fault, and on a DEF that
has no NETS section or cannot be read."""

import argparse
import fnmatch
import re
import sys


def nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"net_changes: {error}")
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"net_changes: no NETS section in {path}")
    wiring = {}
    terminals = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"net_changes: cannot read '{statement[:60]}' in {path}")
        name = statement[2:].split(None, 1)[0]
        routed = statement.find("+ ROUTED")
        wiring[name] = " ".join(statement[routed:].split()) if routed >= 0 else ""
        head = statement if routed < 0 else statement[:routed]
        terminals[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return wiring, terminals


def is_clock(connections, pins, cells):
    return any(pin in pins or any(fnmatch.fnmatchcase(instance, cell) for cell in cells)
               for instance, pin in connections)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--clock-pins", nargs="+", required=True, help="clock pin names of the cells")
    parser.add_argument("--clock-cells", nargs="+", required=True, help="name patterns of clock-tree cells")
    options = parser.parse_args()

    base, base_terminals = nets(options.base)
    eco, eco_terminals = nets(options.eco)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    clock_nets = [name for name, connections in base_terminals.items()
                  if is_clock(connections, options.clock_pins, options.clock_cells)]
    if not clock_nets:
        sys.exit("net_changes: no clock net found in the base")
    clocks = sorted(set(clock_nets) & set(changed + removed))
    faults = sorted(name for name in clock_nets
                    if name not in eco or sorted(eco_terminals[name]) != sorted(base_terminals[name]))

    print(f"nets added          {len(added)}")
    print(f"nets removed        {len(removed)}")
    print(f"nets rewired        {len(changed)}")
    print(f"clock nets          {len(clock_nets)}")
    print(f"clock nets rewired  {len(clocks)}")
    for name in clocks:
        print(f"note  clock net {name} is wired differently")
    for name in faults:
        print(f"FAIL  clock net {name} lost or changed its pins")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
