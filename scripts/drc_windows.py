#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py: which of a die's windows each sampled drc run covered
# ----------------------------------------------------------------------
"""Reads the window GDS files that sign-off's drc check writes into its
run folder (drc/window*.gds), one folder for each draw, and gives the
number of distinct windows that each draw covered, how many any two of
them share, and how many all of them cover together.

A window's GDS holds the die's layout clipped to the window with a halo,
plus whole shapes that cross it. On each axis, every layer whose extent
fits one window with its halo (1.3 pitches) and is centred on a cell of
the die's NX x NY grid votes for that cell; the window is the cell with
the most votes. A window with no vote on either axis, a folder with no
window file and an unreadable file stop the script with exit 1.

NX and NY give the grid on which the check cuts the die: the die's size
over the windows' extent less their halo, 13 x 16 for the partition and
64 x 16 for the top; a wrong grid leaves windows without a vote.

Usage: drc_windows.py NX NY NAME=FOLDER [NAME=FOLDER ...]
(run with a Python that has the klayout module)"""

import glob
import os
import sys
from collections import Counter


def window_cell(path, nx, ny):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    px, py = die.width() / nx, die.height() / ny
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))

    def vote(spans, pitch):
        votes = Counter()
        for low, high in spans:
            cell = (low + high) / 2 / pitch
            if high - low <= 1.3 * pitch and abs(cell % 1 - 0.5) < 0.1:
                votes[int(cell)] += 1
        if not votes:
            raise ValueError("%s: no layer places the window" % path)
        return votes.most_common(1)[0][0]

    return (vote([(b.left, b.right) for b in boxes], px),
            vote([(b.bottom, b.top) for b in boxes], py))


def main(argv):
    if len(argv) < 4 or any("=" not in a for a in argv[3:]):
        sys.stderr.write(__doc__)
        return 1
    nx, ny = int(argv[1]), int(argv[2])
    draws = {}
    try:
        for arg in argv[3:]:
            name, folder = arg.split("=", 1)
            files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
            if not files:
                raise ValueError("%s: no window GDS in %s" % (name, folder))
            cells = [window_cell(f, nx, ny) for f in files]
            if len(set(cells)) != len(cells):
                raise ValueError("%s: two files give one window" % name)
            draws[name] = set(cells)
    except Exception as error:  # unreadable file, no vote, bad folder
        sys.stderr.write("drc_windows: %s\n" % error)
        return 1
    union = set()
    for name, cells in draws.items():
        print("%-12s %5d windows" % (name, len(cells)))
        union |= cells
    names = list(draws)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            print("%-12s %-12s %5d in common" % (a, b, len(draws[a] & draws[b])))
    print("%-12s %5d of %d windows" % ("together", len(union), nx * ny))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
