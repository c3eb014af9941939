#!/usr/bin/env python3
# ----------------------------------------------------------------------
# decap_capacitance.py: decap capacitance per cell and per level
# ----------------------------------------------------------------------
"""Measures the supply capacitance of the kit's decap cells in the circuit
simulator and sums it over the decap cells of a level's DEF.

The measure command runs one AC analysis per corner on every cell's
extracted netlist, with a small-signal source on VDD, and writes
C = -Im(I) / (2 pi f V) at 1 GHz into the table. The sum command counts the
decap cells of each DEF and prints their capacitance from the table. Both
exit 1 on a missing tool, file or cell and on a value that they cannot
read."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "doc", "tables", "decap_capacitance.csv")
WORK = os.path.join(ROOT, "build", "decap_capacitance")

SIZES = (1, 2, 4, 6, 10)
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELLS = [f"DECAPx{size}_ASAP7_75t_{flavor}" for flavor in FLAVORS for size in SIZES]
CELL_NAME = re.compile(r"^DECAPx(\d+)_ASAP7_75t_(R|L|SL)$")

# Corner, model card, supply (V), temperature (C), as in the kit's Liberty
CORNERS = (
    ("tt", "7nm_TT.pm", 0.70, 25),
    ("ss", "7nm_SS.pm", 0.63, 100),
    ("ff", "7nm_FF.pm", 0.77, 0),
)
FREQUENCY = 1e9
MIN_RESISTANCE = 1.0
TIMEOUT = 600


class DecapError(Exception):
    pass


def kit_paths():
    paths = {}
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            raise DecapError(f"{name} is not set")
        paths[name] = os.environ[name]
    kit = os.path.join(paths["PDK_ROOT"], "asap7")
    return {
        "netlist": os.path.join(kit, "netlist", "asap7sc7p5t_28_{}.sp"),
        "models": os.path.join(kit, "models", "ngspice"),
        "osdi": os.path.join(kit, "models", "osdi", "bsimcmg.osdi"),
        "lef": os.path.join(paths["FLOW_HOME"], "platforms", "asap7", "lef", "asap7sc7p5t_28_{}_1x_220121a.lef"),
    }


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise DecapError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------
# Cell netlists and widths
# ----------------------------------------------------------------------

def cell_subckts(path, cells):
    """Returns each cell's own subcircuit and its parasitic subcircuits."""
    wanted = {cell: [] for cell in cells}
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0].lower() == ".subckt":
            name = words[1]
            owner = name[3:].split("%")[0] if name.startswith("PM_") else name
            current = wanted.get(owner)
        if current is not None:
            current.append(line)
        if words and words[0].lower() == ".ends":
            current = None
    for cell, lines in wanted.items():
        if not any(line.lower().startswith(f".subckt {cell.lower()} ") for line in lines):
            raise DecapError(f"no subcircuit {cell} in {path}")
    return wanted


def simulator_lines(lines):
    """Prepares an extracted netlist for the simulator's BSIM-CMG model.

    The model takes instances whose name starts with N and has no W
    parameter (the fin count sets the width), so transistors are renamed
    and W is dropped. Extraction annotations ($X=, $layer= and so on) are
    dropped too, because the simulator reads some of them as values.

    Resistors under 1 ohm are raised to 1 ohm. The 0.03 ohm diffusion stubs
    stop the operating point from converging (DECAPx2 at 100 C), and at
    1 GHz a 1 ohm series resistor moves a femtofarad load by far less than
    the printed digits."""
    out = []
    for line in lines:
        line = re.sub(r"\s\$\S+", "", line)
        if re.match(r"^M\w*\s", line):
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
        resistor = re.match(r"^(r\w*\s+\S+\s+\S+\s+)(\S+)\s*$", line, re.I)
        if resistor:
            try:
                value = float(resistor.group(2))
            except ValueError:
                raise DecapError(f"cannot read the resistor '{line.strip()}'")
            if value < MIN_RESISTANCE:
                line = f"{resistor.group(1)}{MIN_RESISTANCE:g}"
        out.append(line.rstrip())
    return out


def transistors(lines, cell):
    """Gate node and polarity of every transistor of the cell's own subcircuit."""
    devices, inside, ports = [], False, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0].lower() == ".subckt":
            inside = words[1] == cell
            if inside:
                ports = [word.upper() for word in words[2:]]
            continue
        if inside and words[0].upper().startswith("NM"):
            model = words[5].lower()
            if not re.match(r"^[np]mos_", model):
                raise DecapError(f"{cell}: no transistor model in '{line}'")
            devices.append((words[0], words[2], model[0]))
    if ports is None or sorted(ports) != ["VDD", "VSS"] or not devices:
        raise DecapError(f"{cell}: subcircuit without VDD, VSS or transistors")
    return ports, devices


def cell_sites(path, cells):
    text = read_text(path)
    site = re.search(r"^SITE asap7sc7p5t\b.*?SIZE\s+([\d.]+)\s+BY", text, re.M | re.S)
    if not site:
        raise DecapError(f"no site asap7sc7p5t in {path}")
    sites = {}
    for cell in cells:
        size = re.search(rf"^MACRO {cell}\s.*?SIZE\s+([\d.]+)\s+BY", text, re.M | re.S)
        if not size:
            raise DecapError(f"no macro {cell} in {path}")
        count = float(size.group(1)) / float(site.group(1))
        if abs(count - round(count)) > 1e-6:
            raise DecapError(f"{cell} is not a whole number of sites wide")
        sites[cell] = round(count)
    return sites


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def write_deck(path, corner, model, supply, temperature, netlist, cells):
    lines = [
        f"decap capacitance at {corner}",
        f".include {model}",
        f".include {netlist}",
        f".temp {temperature}",
    ]
    for index, (cell, ports, _) in enumerate(cells, 1):
        nodes = " ".join("0" if port == "VSS" else f"vdd{index}" for port in ports)
        lines.append(f"v{index} vdd{index} 0 dc {supply} ac 1")
        lines.append(f"x{index} {nodes} {cell}")
    lines += [".control", "op"]
    for index, (_, _, devices) in enumerate(cells, 1):
        lines.append(f"print i(v{index})")
        lines += [f"print v(x{index}.{gate.lower()})" for _, gate, _ in devices]
    lines.append(f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}")
    lines += [f"print imag(i(v{index}))" for index in range(1, len(cells) + 1)]
    lines += [".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_deck(work, deck):
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=work, capture_output=True,
                                text=True, timeout=TIMEOUT, env=dict(os.environ, OMP_NUM_THREADS="1"))
    except subprocess.TimeoutExpired:
        raise DecapError(f"{deck}: no result in {TIMEOUT} s")
    log = deck[:-3] + ".log"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"^\s*error", line, re.I)]
    if result.returncode != 0 or errors:
        raise DecapError(f"{deck}: the simulator failed ({errors[0].strip() if errors else result.returncode}), see {log}")
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\S+) = (\S+)$", line.strip())
        if match:
            try:
                number = float(match.group(2))
            except ValueError:
                number = math.nan
            if not math.isfinite(number):
                raise DecapError(f"{log}: cannot read '{line.strip()}'")
            values[match.group(1)] = number
    return values, log


def measure_corner(work, paths, corner, card, supply, temperature, netlist, cells):
    model = os.path.join(paths["models"], card)
    if not os.path.isfile(model):
        raise DecapError(f"no model card {model}")
    deck = os.path.join(work, f"decap_{corner}.sp")
    write_deck(deck, corner, model, supply, temperature, netlist, cells)
    values, log = run_deck(work, deck)

    def value(name):
        if name not in values:
            raise DecapError(f"{log}: no value for {name}")
        return values[name]

    results = {}
    for index, (cell, _, devices) in enumerate(cells, 1):
        # A decap cell holds every gate at the far rail through its partner.
        for device, gate, polarity in devices:
            voltage = value(f"v(x{index}.{gate.lower()})")
            expected = supply if polarity == "n" else 0.0
            if abs(voltage - expected) > 0.1 * supply:
                raise DecapError(f"{cell} at {corner}: gate of {device} at {voltage:.3f} V, not {expected:.2f} V")
        leakage = -value(f"i(v{index})")
        capacitance = -value(f"imag(i(v{index}))") / (2 * math.pi * FREQUENCY)
        if capacitance <= 0:
            raise DecapError(f"{cell} at {corner}: capacitance {capacitance:.3e} F is not positive")
        results[cell] = (capacitance * 1e15, leakage * 1e12)
    return results


def measure(options):
    if shutil.which("ngspice") is None:
        raise DecapError("ngspice is not on the PATH")
    paths = kit_paths()
    if not os.path.isfile(paths["osdi"]):
        raise DecapError(f"no BSIM-CMG model at {paths['osdi']}")
    cells = options.cells or CELLS
    for cell in cells:
        if not CELL_NAME.match(cell):
            raise DecapError(f"{cell} is not a decap cell of the kit")

    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    with open(os.path.join(options.work, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {paths['osdi']}\nset num_threads=1\n")

    # Run-time copy of the cells' netlists
    netlist, prepared, sites = [], [], {}
    for flavor in FLAVORS:
        chosen = [cell for cell in cells if CELL_NAME.match(cell).group(2) == flavor]
        if not chosen:
            continue
        subckts = cell_subckts(paths["netlist"].format(flavor), chosen)
        sites.update(cell_sites(paths["lef"].format(flavor), chosen))
        for cell, lines in subckts.items():
            lines = simulator_lines(lines)
            ports, devices = transistors(lines, cell)
            netlist += lines + [""]
            prepared.append((cell, ports, devices))
    netlist_path = os.path.join(options.work, "decap_cells.sp")
    with open(netlist_path, "w") as handle:
        handle.write("\n".join(netlist))

    results = {}
    for corner, card, supply, temperature in CORNERS:
        results[corner] = measure_corner(options.work, paths, corner, card, supply, temperature,
                                         netlist_path, prepared)

    # Table
    header = ["cell", "vt", "sites"] + [f"c_{corner}_ff" for corner, *_ in CORNERS]
    rows = []
    for cell, _, _ in prepared:
        flavor = CELL_NAME.match(cell).group(2)
        rows.append([cell, FLAVORS[flavor], str(sites[cell])]
                    + [f"{results[corner][cell][0]:.4f}" for corner, *_ in CORNERS])
    conditions = ", ".join(f"{corner.upper()} {supply:.2f} V {temperature} C" for corner, _, supply, temperature in CORNERS)
    os.makedirs(os.path.dirname(options.table), exist_ok=True)
    with open(options.table, "w") as handle:
        handle.write("# Written by scripts/decap_capacitance.py measure. Do not edit.\n")
        handle.write(f"# VDD-to-VSS capacitance in fF of the kit's extracted decap netlists (typical extraction),"
                     f" AC at {FREQUENCY / 1e9:g} GHz, {conditions}.\n")
        handle.write(",".join(header) + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")

    print(f"{'cell':24s} {'sites':>5s}" + "".join(f"  {corner.upper() + ' fF':>8s}  {corner.upper() + ' pA':>6s}" for corner, *_ in CORNERS))
    for cell, _, _ in prepared:
        print(f"{cell:24s} {sites[cell]:5d}" + "".join(f"  {results[corner][cell][0]:8.4f}  {results[corner][cell][1]:6.1f}"
                                                      for corner, *_ in CORNERS))
    print(f"table written to {os.path.relpath(options.table)}")


# ----------------------------------------------------------------------
# Sum over a level
# ----------------------------------------------------------------------

def read_table(path):
    rows = [line for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    if not rows:
        raise DecapError(f"{path}: empty table")
    header = rows[0].split(",")
    corners = [name[2:-3] for name in header[3:]]
    if header[:3] != ["cell", "vt", "sites"] or not corners or not all(re.match(r"^c_\w+_ff$", name) for name in header[3:]):
        raise DecapError(f"{path}: unexpected header '{rows[0]}'")
    table = {}
    for row in rows[1:]:
        fields = row.split(",")
        try:
            if len(fields) != len(header):
                raise ValueError
            table[fields[0]] = [float(field) for field in fields[3:]]
        except ValueError:
            raise DecapError(f"{path}: cannot read '{row}'")
    return corners, table


def table_order(table):
    order = {cell: index for index, cell in enumerate(table)}
    return lambda cell: order[cell]


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise DecapError(f"{path}: no DESIGN line or COMPONENTS section")
    masters = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise DecapError(f"{path}: cannot read component '{entry.strip()[:80]}'")
        masters[words[2]] = masters.get(words[2], 0) + 1
    if len(entries) != int(section.group(1)):
        raise DecapError(f"{path}: {len(entries)} components, header says {section.group(1)}")
    return design.group(1), masters


def sum_levels(options):
    corners, table = read_table(options.table)
    levels = {}
    for path in options.defs:
        design, masters = read_def(path)
        decaps = {master: count for master, count in masters.items() if master.startswith("DECAP")}
        if not decaps:
            raise DecapError(f"{path}: no decap cell in {design}")
        missing = sorted(set(decaps) - set(table))
        if missing:
            raise DecapError(f"{path}: {', '.join(missing)} not in {options.table}")
        totals = [sum(count * table[master][index] for master, count in decaps.items()) for index in range(len(corners))]
        levels[design] = (path, masters, decaps, totals)

    for design, (path, masters, decaps, totals) in levels.items():
        print(f"{design}  ({path})")
        print(f"  {'cell':24s} {'count':>7s}" + "".join(f"  {corner.upper() + ' pF':>9s}" for corner in corners))
        for master in sorted(decaps, key=table_order(table)):
            print(f"  {master:24s} {decaps[master]:7d}"
                  + "".join(f"  {decaps[master] * value / 1000:9.4f}" for value in table[master]))
        print(f"  {'level':24s} {sum(decaps.values()):7d}" + "".join(f"  {total / 1000:9.4f}" for total in totals))

        # A partition whose DEF is given too adds its own decap
        flat = list(totals)
        count = sum(decaps.values())
        partitions = [(name, masters[name]) for name in masters if name in levels and name != design]
        for name, instances in partitions:
            count += instances * sum(levels[name][2].values())
            flat = [total + instances * part for total, part in zip(flat, levels[name][3])]
            print(f"  {name + ' x' + str(instances):24s} {instances * sum(levels[name][2].values()):7d}"
                  + "".join(f"  {instances * part / 1000:9.4f}" for part in levels[name][3]))
        if partitions:
            print(f"  {'with partitions':24s} {count:7d}" + "".join(f"  {total / 1000:9.4f}" for total in flat))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    measure_parser = commands.add_parser("measure", help="simulate the cells and write the table")
    measure_parser.add_argument("cells", nargs="*", help="cells to measure (all fifteen if none)")
    measure_parser.add_argument("--table", default=TABLE)
    measure_parser.add_argument("--work", default=WORK, help="folder for the decks and logs")
    sum_parser = commands.add_parser("sum", help="decap capacitance of each level's DEF")
    sum_parser.add_argument("defs", nargs="+", metavar="DEF", help="partitions may follow the top")
    sum_parser.add_argument("--table", default=TABLE)
    options = parser.parse_args()

    try:
        if options.command == "measure":
            measure(options)
        else:
            sum_levels(options)
    except DecapError as error:
        print(f"FAIL  decap capacitance: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
