#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py: placed level against its floorplan and scan targets
# ----------------------------------------------------------------------
"""Holds a placed DEF and the level's layout settings to the floorplan and
scan targets: utilization, keep-outs, pin sides, macro orientation,
channels, chains and routing layers. Exits 1 on any fault, and on any
input that it cannot read."""

import argparse
import fnmatch
import glob
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SPECIAL_MASTERS = ("FILLER", "DECAP")

# A pin shape's corners in the block's frame, by the pin's orientation
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def tcl_words(text):
    """Splits Tcl text into commands of words; braces group, # starts a comment."""
    commands, words, word, depth, start = [], [], None, 0, True
    index = 0
    while index < len(text):
        char = text[index]
        if depth == 0 and start and char == "#":
            while index < len(text) and text[index] != "\n":
                index += 1
            continue
        if char == "{":
            word = (word or "") + (char if depth > 0 else "")
            depth += 1
            start = False
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            elif depth < 0:
                raise ValueError("unbalanced brace")
        elif depth == 0 and char in " \t":
            if word is not None:
                words.append(word)
                word = None
        elif depth == 0 and char in "\n;":
            if word is not None:
                words.append(word)
                word = None
            if words:
                commands.append(words)
            words, start = [], True
        else:
            word = (word or "") + char
            start = False
        index += 1
    if depth != 0:
        raise ValueError("unbalanced brace at the end")
    if word is not None:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def tcl_list(text):
    commands = tcl_words(text.replace("\n", " "))
    return commands[0] if commands else []


def read_settings(path):
    settings = {}
    with open(path) as source:
        for words in tcl_words(source.read()):
            if words[0] != "set" or len(words) != 3:
                raise ValueError(f"{path}: not a plain setting: {' '.join(words)}")
            settings[words[1]] = words[2]
    return settings


# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    sections = def_sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise ValueError(f"{path}: no {needed} section")

    design["components"] = {}
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement, re.S)
        if not match:
            raise ValueError(f"{path}: unplaced or unread component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)

    design["pins"] = {}
    for statement in statements(sections["PINS"]):
        name = statement.split()[1]
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            layers = set(re.findall(r"\+ LAYER (\S+)", statement))
            design.setdefault("supply_pin_layers", set()).update(layers)
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            raise ValueError(f"{path}: pin {name} is not placed")
        x, y = int(place.group(1)), int(place.group(2))
        corners = [ORIENTS[place.group(3)](int(layer.group(i)), int(layer.group(j))) for i, j in ((2, 3), (4, 5))]
        box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
               max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
        design["pins"][name] = (layer.group(1), x / scale, y / scale, tuple(v / scale for v in box))

    design["nets"] = {}
    for statement in statements(sections["NETS"]):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", sections.get("SPECIALNETS", "")))
    design["routing_blockages"] = []
    for statement in statements(sections.get("BLOCKAGES", "")):
        layer = re.search(r"- LAYER (\S+)", statement)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if layer:
                design["routing_blockages"].append((layer.group(1), [int(v) / scale for v in box]))
    return design


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Check:
    def __init__(self):
        self.faults = 0

    def expect(self, condition, text):
        if condition:
            print(f"ok    {text}")
        else:
            print(f"FAIL  {text}")
            self.faults += 1


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else 99


def edge_of(pin, die, tolerance=0.05):
    x0, y0, x1, y1 = pin[3]
    if abs(x0 - die[0]) < tolerance:
        return "left"
    if abs(x1 - die[2]) < tolerance:
        return "right"
    if abs(y0 - die[1]) < tolerance:
        return "bottom"
    if abs(y1 - die[3]) < tolerance:
        return "top"
    return "inside"


def utilization(design, settings, sizes):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master.startswith(SPECIAL_MASTERS):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    return area / core


def check_utilization(check, design, settings, sizes):
    low, high = (float(value) for value in tcl_list(settings["utilization_band"]))
    placed = utilization(design, settings, sizes)
    check.expect(low <= placed <= high,
                 f"utilization {placed:.3f} at placement within {low:.3f} to {high:.3f} "
                 f"(target {float(settings['target_utilization']):.2f})")


def sram_band(design, settings):
    srams = sorted((name, data) for name, data in design["components"].items()
                   if fnmatch.fnmatch(name, settings["sram_pattern"]))
    return srams


def check_partition_macros(check, design, settings, sizes):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    srams = sram_band(design, settings)
    check.expect(len(srams) == 4, f"{len(srams)} SRAMs found, 4 expected")
    if not srams:
        return None
    middle = (die[0] + die[2]) / 2
    boxes = []
    for name, (master, status, x, y, orient) in srams:
        width, height = sizes[master]
        west = x + width / 2 < middle
        wanted = "FN" if west else "N"
        check.expect(orient == wanted, f"{name} is {orient}, {('MY (FN)' if west else 'R0 (N)')} wanted "
                                       f"on the {'west' if west else 'east'} side")
        check.expect(status in ("FIXED", "FIRM"), f"{name} is fixed")
        boxes.append((x, y, x + width, y + height, west))

    bottoms = {round(box[1], 3) for box in boxes}
    check.expect(len(bottoms) == 1, "SRAMs stand in one band")
    gap = float(settings["sram_gap"])
    for west in (True, False):
        pair = sorted(box for box in boxes if box[4] == west)
        if len(pair) != 2:
            check.expect(False, f"two SRAMs on the {'west' if west else 'east'} side")
            continue
        inner_gap = pair[1][0] - pair[0][2]
        check.expect(abs(inner_gap - gap) < 0.11, f"{'west' if west else 'east'} pair gap {inner_gap:.2f} um")
        edge = pair[0][0] - core[0] if west else core[2] - pair[1][2]
        check.expect(abs(edge) < 0.06, f"{'west' if west else 'east'} outer SRAM against the core edge")

    # Keep-out: no standard cell within the SRAM halo
    halo = float(settings["macro_row_halo"])
    intruders = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes or master == srams[0][1][0]:
            continue
        width, height = sizes[master]
        for box in boxes:
            if x < box[2] + halo - 0.001 and x + width > box[0] - halo + 0.001 and \
               y < box[3] + halo - 0.001 and y + height > box[1] - halo + 0.001:
                intruders += 1
    check.expect(intruders == 0, f"{intruders} cells inside the SRAM keep-out of {halo} um")
    west = sorted(box for box in boxes if box[4])
    east = sorted(box for box in boxes if not box[4])
    columns = (west[-1][2], east[0][0]) if west and east else None
    return (min(box[1] for box in boxes), max(box[3] for box in boxes)), columns


def check_partition_pins(check, design, settings, band, band_columns):
    die = design["die"]
    margin = float(settings["core_margin"])
    core_top = die[3] - margin
    capture_top = core_top - float(settings["revision_b_depth"])
    centre = (die[0] + die[2]) / 2
    span = float(settings["clock_pin_span"])
    groups = tcl_list(settings["pin_groups"])
    covered = set()
    for group, patterns, edge, region in zip(groups[0::4], groups[1::4], groups[2::4], groups[3::4]):
        names = [name for name in design["pins"]
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_list(patterns))]
        check.expect(bool(names), f"{group} pins found")
        wrong = [name for name in names if edge_of(design["pins"][name], die) != edge]
        check.expect(not wrong, f"{group} pins on the {edge} edge ({len(wrong)} elsewhere)")
        covered.update(names)
        if region == "column" and band_columns:
            left, right = band_columns
            off = [name for name in names if not left <= design["pins"][name][1] <= right]
            check.expect(not off, f"{group} pins below the centre column between the inner SRAMs ({len(off)} outside)")
        if region == "centre":
            off = [name for name in names if abs(design["pins"][name][1] - centre) > span / 2 + 0.01]
            check.expect(not off, f"{group} pins within {span / 2} um of the edge centre")
        elif region == "capture" and band:
            off = [name for name in names if not band[1] <= design["pins"][name][2] <= capture_top]
            check.expect(not off, f"{group} pins between the SRAM band and the revision-B band "
                                  f"({len(off)} outside)")
            layers = {design["pins"][name][0] for name in names}
            check.expect(layers <= {"M2", "M4"}, f"{group} pins on {' '.join(sorted(layers))}")
        elif region == "maintenance" and band:
            off = [name for name in names if design["pins"][name][2] >= band[0]]
            check.expect(not off, f"{group} pins below the SRAM band ({len(off)} outside)")
    check.expect(covered == set(design["pins"]), f"{len(set(design['pins']) - covered)} pins in no group")
    if band:
        facing = [name for name, pin in design["pins"].items()
                  if edge_of(pin, die) == "right" and band[0] <= pin[2] <= band[1]]
        check.expect(not facing, f"{len(facing)} east-edge pins face an SRAM")


def check_top_macros(check, design, settings, sizes, east_lanes):
    partitions = sorted(((data[2], name, data) for name, data in design["components"].items()
                         if fnmatch.fnmatch(name, settings["partition_pattern"])))
    count = int(settings["partition_count"])
    check.expect(len(partitions) == count, f"{len(partitions)} partitions, {count} expected")
    widest = float(settings["channel_width"])
    for index, (x, name, (master, status, _x, y, orient)) in enumerate(partitions):
        check.expect(orient == "N", f"{name} in R0")
        check.expect(status in ("FIXED", "FIRM"), f"{name} is fixed")
        if index:
            previous = partitions[index - 1]
            gap = x - (previous[0] + sizes[previous[2][0]][0])
            check.expect(0 < gap <= widest + 0.001, f"channel {previous[1]} to {name} is {gap:.3f} um")
    names = [name for _, name, _ in partitions]
    check.expect(names == sorted(names), "partitions west to east in instance order")

    # Each pipe's lanes under and over its own partition. A lane moved to
    # the east edge lies within the revision-B band there.
    die = design["die"]
    for index, (x, name, (master, _status, _x, y, _orient)) in enumerate(partitions):
        right = x + sizes[master][0]
        for lane, edge in ((f"hdr{index}_", "bottom"), (f"vdt{index}_", "top")):
            pins = [pin for pin_name, pin in design["pins"].items() if pin_name.startswith(lane)]
            if lane in east_lanes:
                band_top = y + sizes[master][1]
                band_bottom = band_top - float(settings["partition_core_margin"]) - float(settings["revision_b_depth"])
                off = [pin for pin in pins if edge_of(pin, die) != "right" or not band_bottom <= pin[2] <= band_top]
                check.expect(pins and not off, f"{lane}* pins on the right edge within the revision-B band "
                                               f"{band_bottom:.3f} to {band_top:.3f} um ({len(off)} elsewhere)")
                continue
            off = [pin for pin in pins if edge_of(pin, die) != edge or not x <= pin[1] <= right]
            check.expect(pins and not off, f"{lane}* pins on the {edge} edge over {name} ({len(off)} elsewhere)")
    west_end = float(settings["west_end_span"])
    for pin_name in ("clk", "rst_n"):
        pin = design["pins"].get(pin_name)
        check.expect(pin and edge_of(pin, die) == "bottom" and pin[1] <= west_end,
                     f"{pin_name} at the west end of the south edge")
    west = [pin_name for pin_name in design["pins"] if pin_name.startswith(("ring_", "scan_"))]
    off = [pin_name for pin_name in west if edge_of(design["pins"][pin_name], die) != "left"]
    check.expect(west and not off, f"ring and scan pins on the west edge ({len(off)} elsewhere)")
    # Revision B may lift the band's blockage to route the moved lane.
    band = [box for layer, box in design["routing_blockages"] if layer == settings["revision_b_layer"]]
    if east_lanes and not band:
        print(f"note  no blockage left on {settings['revision_b_layer']} over the revision-B band")
    else:
        check.expect(bool(band), f"revision-B band reserved on {settings['revision_b_layer']}")


def check_layers(check, design, settings):
    top = settings["routing_layers"].split("-")[1]
    high = [name for name, pin in design["pins"].items() if layer_index(pin[0]) > layer_index(top)]
    check.expect(not high, f"signal pins up to {top} ({len(high)} above)")
    supply_top = settings["supply_top_layer"]
    layers = design["special_layers"] | design.get("supply_pin_layers", set())
    above = [layer for layer in layers if layer_index(layer) > layer_index(supply_top)]
    check.expect(not above, f"supply wires up to {supply_top}" + (f", {' '.join(sorted(above))} above" if above else ""))


def check_chains(check, design, settings):
    components = design["components"]
    loads = {}
    drives = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            key = (component, pin)
            if component == "PIN":
                key = ("PIN", pin)
            loads.setdefault(net, []).append(key)
            drives[key] = net
    flops = {name for name, data in components.items() if data[0].startswith("SDFH")}
    plain = [name for name, data in components.items() if re.match(r"(DFF|DHL|DLL)", data[0])]
    spare = [name for name in plain if name.startswith("spare_")]
    check.expect(len(plain) == len(spare), f"{len(plain) - len(spare)} flops without scan")
    print(f"info  {len(spare)} spare flops, outside the chains until a change uses them")

    domains = tcl_list(settings["scan_domains"])
    chains = [int(chain) for chains in domains[1::2] for chain in tcl_list(chains)]
    seen = set()
    def next_step(net, chain):
        """The next scan pin behind a net, through buffers and inverters, shallowest first."""
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for component, pin in loads.get(current, []):
                    if (component, pin) == ("PIN", f"scan_out[{chain}]"):
                        return "end"
                    if pin == "SI" and component in flops:
                        return (component, "QN")
                    if pin == f"scan_in[{chain}]" and component in components:
                        return (component, f"scan_out[{chain}]")
                    master = components.get(component, ("",))[0]
                    if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and (component, "Y") in drives:
                        following.append(drives[(component, "Y")])
            frontier = following
        return None

    for chain in chains:
        net = drives.get(("PIN", f"scan_in[{chain}]"))
        length, reached, last = 0, False, None
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            step = next_step(net, chain)
            if step == "end":
                reached = True
                break
            if step and step[1] == "QN":
                if step[0] in seen:
                    break
                seen.add(step[0])
                length += 1
                last = step[0]
            net = drives.get(step) if step else None
        check.expect(reached and length > 0, f"chain {chain} stitched from scan_in to scan_out, {length} flops")
        avoid = settings["scan_end_avoid"]
        check.expect(last is None or not fnmatch.fnmatchcase(last.replace("\\", ""), avoid),
                     f"chain {chain} ends on {last}, not on a synchronizer's first stage ({avoid})")
    check.expect(seen == flops, f"{len(flops - seen)} scan flops on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--placed-def", dest="placed_path",
                        help="placed DEF whose utilization is judged, when --def is a later stage")
    parser.add_argument("--east-lane", dest="east_lanes", action="append", default=[],
                        help="lane prefix (vdt3_) whose pins a revision moved to the east edge")
    options = parser.parse_args()

    try:
        settings = read_settings(options.settings)
        lefs = sorted(glob.glob(os.path.join(options.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs.append(os.path.join(options.platform, "lef", "fakeram_256x128.lef"))
        sizes = read_lef_sizes(lefs + options.lef)
        design = read_def(options.def_path)
        placed = read_def(options.placed_path) if options.placed_path else design
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1

    check = Check()
    try:
        if options.level == "tiv_pipe":
            check_utilization(check, placed, settings, sizes)
            if placed is not design:
                print(f"info  utilization {utilization(design, settings, sizes):.3f} at {options.def_path}")
            band, columns = check_partition_macros(check, design, settings, sizes) or (None, None)
            check_partition_pins(check, design, settings, band, columns)
        else:
            check_top_macros(check, design, settings, sizes, options.east_lanes)
        check_layers(check, design, settings)
        check_chains(check, design, settings)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot judge: {error}")
        return 1
    print(f"{check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
