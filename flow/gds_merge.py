# ----------------------------------------------------------------------
# gds_merge.py: GDS of a level from its DEF and cell layouts
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------
# Wiring from the DEF
# ----------------------------------------------------------------------

# The LEF files are given by full path: the technology file's own paths
# count from the DEF's folder, and a DEF read from elsewhere loses its
# vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

# Cells keep only their abstract from the LEF; their layouts come from the
# GDS files below. Vias stay as the DEF reader drew them.
placed = []
kept = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        placed.append(cell.name)
    else:
        kept.add(cell.name)

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

# The first file that holds a cell gives it, with its subcells merged by
# name, so that a partition and the top share one copy of each cell and
# of each via.
sources = []
for path in args.gds:
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds_merge: {path} has a database unit of {source.dbu}, not {layout.dbu}")
    sources.append(source)

filled = set(kept)


def fill(target, source, source_cell):
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        match = layout.cell(child.name)
        if match is None:
            match = layout.create_cell(child.name)
        if child.name not in filled:
            filled.add(child.name)
            fill(match, source, child)
        array = instance.cell_inst.dup()
        array.cell_index = match.cell_index()
        target.insert(array)


allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for name in placed:
    if name in filled:
        continue
    for source in sources:
        source_cell = source.cell(name)
        if source_cell is not None:
            filled.add(name)
            fill(layout.cell(name), source, source_cell)
            break
    else:
        if allowed is not None and allowed.fullmatch(name):
            print(f"gds_merge: {name} has no layout and stays a black box")
        else:
            missing.append(name)

if missing:
    sys.exit(f"gds_merge: no layout for {' '.join(sorted(missing))}")

# ----------------------------------------------------------------------
# Write the top's tree alone
# ----------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
for cell in result.each_cell():
    if cell.name != args.top and cell.parent_cells() == 0:
        sys.exit(f"gds_merge: orphan cell {cell.name}")
result.write(args.out)
print(f"gds_merge: {args.out}, {result.cells()} cells")
