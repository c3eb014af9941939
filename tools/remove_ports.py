#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_ports.py: netlist copy without some output ports
# ----------------------------------------------------------------------
"""Copies a flat Verilog netlist with the named output ports made into
wires, for an equivalence job whose reference lacks them."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_ports.py PORT[,PORT..] NETLIST COPY")
    ports = sys.argv[1].split(",")
    with open(sys.argv[2]) as source:
        text = source.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_ports.py: no module header in " + sys.argv[2])
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("remove_ports.py: no port " + " ".join(missing))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("remove_ports.py: no output declaration of " + port)

    with open(sys.argv[3], "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
