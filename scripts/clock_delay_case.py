#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_delay_case.py: netlist copy with one register clocked late
# ----------------------------------------------------------------------
"""Writes a copy of a level's netlist in which a chain of buffers stands
in front of the clock pin of one register, as a bad case for the clock
check. Exits 1 when it cannot read the netlist or find a register."""

import argparse
import sys

from verilog_netlist import NetlistError, read_netlists


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--buffers", type=int, default=12)
    parser.add_argument("--buffer-cell", default="BUFx2_ASAP7_75t_R")
    options = parser.parse_args()

    try:
        modules = read_netlists([options.netlist])
        module = modules.get(options.top)
        if module is None:
            raise NetlistError(f"no module {options.top} in {options.netlist}")
        registers = [instance for instance in module.instances
                     if "SI" in instance.pins and len(instance.pins.get("CLK", [])) == 1]
        if not registers:
            raise NetlistError(f"no scan register with a clock pin in {options.top}")
        victim = registers[len(registers) // 2]
        start, end = victim.offsets["CLK"]
        with open(options.netlist) as source:
            text = source.read()
    except (OSError, NetlistError) as error:
        print(f"FAIL  clock delay case: {error}")
        return 1

    # The chain goes in just before the level module's endmodule.
    # An escaped name ends at white space.
    clock = victim.pins["CLK"][0]
    if clock.startswith("\\"):
        clock += " "
    nets = [f"clock_case_delay_{index}" for index in range(options.buffers)]
    lines = [f" wire {net};" for net in nets]
    for index, net in enumerate(nets):
        source_net = clock if index == 0 else nets[index - 1]
        lines.append(f" {options.buffer_cell} clock_case_buffer_{index} (.A({source_net}), .Y({net}));")
    head = text[:start] + nets[-1] + text[end:]
    closing = head.find("endmodule", start)
    if closing < 0:
        print("FAIL  clock delay case: no endmodule after the register")
        return 1
    with open(options.output, "w") as copy:
        copy.write(head[:closing] + "\n".join(lines) + "\n" + head[closing:])
    print(f"{victim.name} clocked through {options.buffers} x {options.buffer_cell} in {options.output}")
    print(f"changed nets: {clock.strip().lstrip(chr(92))} clock_case_delay_*")
    return 0


if __name__ == "__main__":
    sys.exit(main())
