#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_window_diff.py    DRC markers of one window, base against change
# ----------------------------------------------------------------------------
"""Usage:
  drc_window_diff.py clip DIE_WIDTH_UM DIE_HEIGHT_UM COLUMN,ROW BASE.gds CHANGED.gds FOLDER
  drc_window_diff.py compare DIE_WIDTH_UM DIE_HEIGHT_UM COLUMN,ROW FOLDER
  drc_window_diff.py plant DIE_WIDTH_UM DIE_HEIGHT_UM COLUMN,ROW FOLDER BAD_FOLDER

clip writes FOLDER/base.gds and FOLDER/changed.gds, each the top cell cut to
the window of 10 um (the grid of drc_windows.py) grown by the margin below,
with the cells kept as instances. compare reads FOLDER/base.lyrdb and
FOLDER/changed.lyrdb, the deck's reports on those clips, and lists by rule
the markers inside the window. A marker of the changed clip that the base
clip lacks, at the same place, fails the window: exit 1. Exit 2 on a file
that is missing or cannot be read. plant writes a faulty pair to
BAD_FOLDER: the base clip as it is, and the changed clip with a square of
M4 18 nm wide at the window's centre, under the layer's width and area.
Needs the klayout module.
"""
import collections
import math
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0
M4_LAYER = (40, 0)

# The deck's spacing rules look at most a few hundred nm across, so the clip
# is grown by 2 um to give the window's edge its real neighbours.
MARGIN_UM = 2.0


def window_box(width, height, place):
    columns, rows = math.ceil(width / WINDOW_UM - 1e-9), math.ceil(height / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = width / columns, height / rows
    column, row = (int(value) for value in place.split(","))
    if not (0 <= column < columns and 0 <= row < rows):
        print(f"drc_window_diff: window {place} is off the grid of {columns} x {rows}")
        sys.exit(2)
    return db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)


def clip(path, box, out_path):
    if not os.path.isfile(path):
        print(f"drc_window_diff: no layout {path}")
        sys.exit(2)
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    grown = box.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    clipped = layout.clip(top.cell_index(), grown)
    keep = layout.cell(clipped)
    options = db.SaveLayoutOptions()
    options.add_cell(keep.cell_index())
    keep.name = top.name
    layout.write(out_path, options)
    print(f"{out_path}: {top.name} cut to {grown.to_dtype(layout.dbu)}")


def markers(path, box):
    if not os.path.isfile(path):
        print(f"drc_window_diff: no report {path}")
        sys.exit(2)
    database = rdb.ReportDatabase("")
    database.load(path)
    found = collections.defaultdict(set)
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_box():
                shape = value.box()
            elif value.is_edge():
                shape = value.edge().bbox()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            else:
                print(f"drc_window_diff: {path}: a marker of {rule} has no shape")
                sys.exit(2)
            if shape.overlaps(box) or box.contains(shape.center()):
                found[rule].add((round(shape.left, 4), round(shape.bottom, 4),
                                 round(shape.right, 4), round(shape.top, 4)))
    return found


def plant(box, folder, bad_folder):
    os.makedirs(bad_folder, exist_ok=True)
    layout = db.Layout()
    layout.read(os.path.join(folder, "base.gds"))
    layout.write(os.path.join(bad_folder, "base.gds"))
    layout = db.Layout()
    layout.read(os.path.join(folder, "changed.gds"))
    centre = box.center()
    square = db.DBox(centre.x - 0.009, centre.y - 0.009, centre.x + 0.009, centre.y + 0.009)
    layout.top_cell().shapes(layout.layer(*M4_LAYER)).insert(square.to_itype(layout.dbu))
    layout.write(os.path.join(bad_folder, "changed.gds"))
    print(f"{bad_folder}/changed.gds: M4 square {square} added")


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "plant":
        plant(window_box(float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]), sys.argv[5], sys.argv[6])
        return 0
    if len(sys.argv) == 8 and sys.argv[1] == "clip":
        box = window_box(float(sys.argv[2]), float(sys.argv[3]), sys.argv[4])
        os.makedirs(sys.argv[7], exist_ok=True)
        clip(sys.argv[5], box, os.path.join(sys.argv[7], "base.gds"))
        clip(sys.argv[6], box, os.path.join(sys.argv[7], "changed.gds"))
        return 0
    if len(sys.argv) != 6 or sys.argv[1] != "compare":
        print(__doc__)
        return 2

    box = window_box(float(sys.argv[2]), float(sys.argv[3]), sys.argv[4])
    base = markers(os.path.join(sys.argv[5], "base.lyrdb"), box)
    changed = markers(os.path.join(sys.argv[5], "changed.lyrdb"), box)
    print(f"window {sys.argv[4]}, {box} um: markers inside by rule")
    print(f"  {'rule':24s} {'base':>6s} {'change':>6s} {'new':>6s}")
    new_total = 0
    for rule in sorted(set(base) | set(changed)):
        new = changed[rule] - base[rule]
        new_total += len(new)
        print(f"  {rule:24s} {len(base[rule]):6d} {len(changed[rule]):6d} {len(new):6d}")
    if new_total:
        print(f"DRC WINDOW FAILED: {new_total} markers of the change that the base lacks")
        return 1
    print("DRC WINDOW PASSED: no marker of the change that the base lacks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
