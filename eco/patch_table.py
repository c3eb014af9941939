#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_table.py: mapped patch netlist as a Tcl table of gates
# ----------------------------------------------------------------------
"""Reads the one-module netlist that synthesis writes for an ECO patch and
writes its gates as a Tcl list, {instance cell {pin net ...}} each, for the
layout script. Fails on anything in the netlist that is not a port, a wire
or a cell instance with named connections."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|wire)\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    return [part.strip() + ";" for part in body.split(";") if part.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    gates = []
    for statement in statements(open(options.netlist).read()):
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"patch_table: cannot read '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = CONNECTION.findall(body)
        if not pins or len(CONNECTION.sub("", body).strip(" ,\n")) > 0:
            sys.exit(f"patch_table: cannot read the connections of {name}")
        gates.append((name, cell, pins))
    if not gates:
        sys.exit("patch_table: no gate in the netlist")

    with open(options.out, "w") as out:
        out.write(f"# Written by eco/patch_table.py from {options.netlist}\n")
        out.write("set patch_gates {\n")
        for name, cell, pins in gates:
            connections = " ".join(f"{pin} {{{net.strip()}}}" for pin, net in pins)
            out.write(f"  {{{name} {cell} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"patch_table: {len(gates)} gates")


if __name__ == "__main__":
    main()
