#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py: scan chains traced through a level's netlists
# ----------------------------------------------------------------------
"""Traces every scan chain of a level from scan_in to scan_out through
buffers, inverters and the partitions' netlists, and writes the chain
lengths and polarities for the shift bench. Exits 1 on a broken, forked
or looping chain, on a scan flop that no chain reaches, and on any netlist
that it cannot read."""

import argparse
import re
import sys

from verilog_netlist import NetlistError, read_netlists

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Graph:
    """Terminals on each net of one module. Outputs are listed too, since
    the tracer only follows the input pins that it knows."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        for instance in module.instances:
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is None:
                    for net in bits:
                        self.loads.setdefault(net, []).append((instance, pin))
                    continue
                if pin not in child.directions:
                    raise ChainError(f"{instance.name}: {instance.cell} has no port {pin}")
                width = child.bits(pin)
                if len(width) != len(bits):
                    raise ChainError(f"{instance.name}.{pin}: {len(bits)} bits for {len(width)}")
                for port_bit, net in zip(width, bits):
                    self.loads.setdefault(net, []).append((instance, port_bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target))


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

def next_element(graph, net, modules):
    """The scan elements behind a net, through buffers, inverters and
    assigns, with the inversions on the way."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and graph.module.directions.get("scan_out") == "output":
            found.append((("port", current), inversions))
        for terminal in graph.loads.get(current, []):
            owner, pin = terminal
            if owner == "assign":
                frontier.append((pin, inversions))
                continue
            if owner.cell in modules:
                if pin.startswith("scan_in["):
                    found.append(((owner, pin), inversions))
                continue
            if pin == "SI":
                found.append(((owner, pin), inversions))
            elif pin == "A" and BUFFER.match(owner.cell):
                frontier += [(bit, inversions) for bit in owner.pins.get("Y", [])]
            elif pin == "A" and INVERTER.match(owner.cell):
                frontier += [(bit, inversions + 1) for bit in owner.pins.get("Y", [])]
    return found


def trace(graphs, modules, module_name, start, prefix, on_flop, depth=0):
    """Follows one chain from an input port bit of a module to its output
    port bit; returns the output reached, flops and inversions."""
    if depth > 8:
        raise ChainError("partition nesting too deep")
    graph = graphs[module_name]
    net = start
    flops = 0
    inversions = 0
    visited = set()
    while True:
        found = list({(id(element[0]), element[1]): (element, count)
                      for element, count in next_element(graph, net, modules)}.values())
        scan = [item for item in found if item[0][0] != "port"]
        ports = [item for item in found if item[0][0] == "port"]
        if len(scan) > 1 or (scan and ports):
            names = ", ".join(prefix + (element[0] if element[0] == "port" else element[0].name)
                              for element, _ in found)
            raise ChainError(f"{prefix}{net}: the chain forks to {names}")
        if ports:
            inversions += ports[0][1]
            return ports[0][0][1], flops, inversions
        if not scan:
            raise ChainError(f"{prefix}{net}: no scan input or scan output behind this net "
                             f"after {flops} flops")
        (owner, pin), path_inversions = scan[0]
        inversions += path_inversions
        if owner.name in visited:
            raise ChainError(f"{prefix}{owner.name}: the chain loops")
        visited.add(owner.name)

        if owner.cell in modules:
            port_bit, inner_flops, inner_inversions = trace(
                graphs, modules, owner.cell, pin, f"{prefix}{owner.name}/", on_flop, depth + 1)
            flops += inner_flops
            inversions += inner_inversions
            net = outside_net(modules[owner.cell], owner, port_bit)
            if net is None:
                raise ChainError(f"{prefix}{owner.name}: {port_bit} is not connected")
            continue

        flops += 1
        on_flop(prefix + owner.name.lstrip("\\"), owner)
        if "QN" in owner.pins:
            inversions += 1
            outputs = owner.pins["QN"]
        elif "Q" in owner.pins:
            outputs = owner.pins["Q"]
        else:
            raise ChainError(f"{prefix}{owner.name}: a scan flop without an output")
        if len(outputs) != 1:
            raise ChainError(f"{prefix}{owner.name}: its output is not connected")
        net = outputs[0]


def outside_net(child, instance, port_bit):
    """The net outside an instance on one bit of the child's port."""
    port = port_bit.split("[")[0]
    for child_bit, net in zip(child.bits(port), instance.pins.get(port, [])):
        if child_bit == port_bit:
            return net
    return None


def count_scan_flops(graphs, modules, module_name, prefix=""):
    names = set()
    for instance in graphs[module_name].module.instances:
        if instance.cell in modules:
            names |= count_scan_flops(graphs, modules, instance.cell, f"{prefix}{instance.name}/")
        elif "SI" in instance.pins:
            names.add(prefix + instance.name.lstrip("\\"))
    return names


# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

def write_bench_setup(path, top, clocks, chains):
    count = len(chains)
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    with open(path, "w") as setup:
        setup.write(f"// {path.split('/')[-1]}: written by scripts/scan_chains.py for {top}\n\n")
        setup.write(f"localparam int CHAINS = {count};\n")
        setup.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        setup.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        setup.write("logic [CHAINS-1:0] scan_in;\nwire  [CHAINS-1:0] scan_out;\n\n")
        connections = [f".{clock}(clock)" for clock in clocks]
        connections += [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
        setup.write(f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def cut_copy(graphs, top, chain_flops, chain, position, output):
    """Copy of the level's netlist with one scan input of its own flops tied low."""
    own = [instance for instance in chain_flops[chain] if instance.path == graphs[top].module.path]
    if not own:
        raise ChainError(f"chain {chain} has no flop of {top} itself")
    victim = own[min(position, len(own) - 1)]
    start, end = victim.offsets["SI"]
    with open(victim.path) as source:
        text = source.read()
    with open(output, "w") as copy:
        copy.write(text[:start] + "1'b0" + text[end:])
    return victim.name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then each partition's")
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--setup", help="bench setup to write")
    parser.add_argument("--cut", help="CHAIN:POSITION of a scan input to tie low in a copy")
    parser.add_argument("--cut-output", help="the cut copy of the level's netlist")
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise ChainError(f"no module {options.top} in the netlists")
        graphs = {name: Graph(module, modules) for name, module in modules.items()}
        top = modules[options.top]
        if "scan_in" not in top.ranges and "scan_in" not in top.directions:
            raise ChainError(f"{options.top} has no scan_in port")
        inputs = list(reversed(top.bits("scan_in")))

        chains = []
        chain_flops = {}
        on_chains = set()
        for index, port_bit in enumerate(inputs):
            own = []
            def on_flop(name, instance):
                if name in on_chains:
                    raise ChainError(f"{name} is on two chains")
                on_chains.add(name)
                own.append(instance)
            end, flops, inversions = trace(graphs, modules, options.top, port_bit, "", on_flop)
            if end != f"scan_out[{index}]":
                raise ChainError(f"chain {index} leaves at {end}, not at scan_out[{index}]")
            chains.append({"flops": flops, "inversions": inversions})
            chain_flops[index] = own
            print(f"chain {index}  {flops:6d} flops  {inversions:6d} inversions  "
                  f"{'inverting' if inversions % 2 else 'same polarity'}")

        every = count_scan_flops(graphs, modules, options.top)
        missing = sorted(every - on_chains)
        if missing:
            raise ChainError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        print(f"{len(every)} scan flops, all on the {len(chains)} chains")

        if options.setup:
            write_bench_setup(options.setup, options.top, options.clocks.split(), chains)
        if options.cut:
            chain, position = (int(value) for value in options.cut.split(":"))
            victim = cut_copy(graphs, options.top, chain_flops, chain, position, options.cut_output)
            print(f"cut: scan input of {victim} (chain {chain}) tied low in {options.cut_output}")
    except (OSError, NetlistError, ChainError, ValueError, KeyError) as error:
        print(f"FAIL  scan chains: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
