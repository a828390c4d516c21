#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py    Windows and markers of sign-off DRC runs
# ----------------------------------------------------------------------------
"""Usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM RUN_FOLDER...

For each sign-off run folder, reads the window layouts that the DRC step
cut (drc/window*.gds) and its marker list (drc/violations.txt), and prints
the windows drawn, how many of them no earlier folder covered, the windows
covered so far, and the markers by rule. The last lines give the number of
folders in a row at the end that added no window, and the windows that no
folder covered. Needs the klayout module.

A window is located by the clipped shapes of its layout: the median centre
of the bounding boxes of the layers whose shapes span about one window
(0.8 to 1.3 pitches each way), since the clip keeps a margin around the
window and a layer with few shapes in it spans less. A window inside a
macro may have no such layer; each axis is then taken on its own, from the
layers that span about one pitch along it or else from the span of the
shapes under 2 um, and the window is printed as located axis by axis.
Exits 1 if a window cannot be located or two windows of one run fall on
the same place.
"""
import collections
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def small_shape_centre(layout, top, axis, limit_um=2.0):
    """Midpoint of the span of the shapes under limit_um along one axis.
    The clip keeps whole shapes that touch the window, so small ones lie
    within the window give or take their own size."""
    low, high = None, None
    for index in layout.layer_indexes():
        for shape in db.Region(top.begin_shapes_rec(index)).each():
            box = shape.bbox().to_dtype(layout.dbu)
            size = box.width() if axis == "x" else box.height()
            if size >= limit_um:
                continue
            start = box.left if axis == "x" else box.bottom
            end = box.right if axis == "x" else box.top
            low = start if low is None else min(low, start)
            high = end if high is None else max(high, end)
    return None if low is None else (low + high) / 2.0


def window_place(path, pitch_x, pitch_y, columns, rows, fallback=True):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    both_x, both_y, only_x, only_y = [], [], [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        fits_x = 0.8 * pitch_x <= box.width() <= 1.3 * pitch_x
        fits_y = 0.8 * pitch_y <= box.height() <= 1.3 * pitch_y
        if fits_x and fits_y:
            both_x.append(box.center().x)
            both_y.append(box.center().y)
        if fits_x:
            only_x.append(box.center().x)
        if fits_y:
            only_y.append(box.center().y)
    if both_x:
        centre_x, centre_y = statistics.median(both_x), statistics.median(both_y)
    elif not fallback:
        return None
    else:
        # A window inside a macro holds few layers of its size: each axis
        # is then taken on its own, from the layers or the small shapes.
        centre_x = statistics.median(only_x) if only_x else small_shape_centre(layout, top, "x")
        centre_y = statistics.median(only_y) if only_y else small_shape_centre(layout, top, "y")
        if centre_x is None or centre_y is None:
            return None
    column = math.floor(centre_x / pitch_x)
    row = math.floor(centre_y / pitch_y)
    if not (0 <= column < columns and 0 <= row < rows):
        return None
    return column, row


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW_UM - 1e-9), math.ceil(height / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = width / columns, height / rows
    total = columns * rows
    print(f"die {width} x {height} um: {columns} x {rows} = {total} windows of "
          f"{pitch_x:.3f} x {pitch_y:.3f} um")
    covered = set()
    failed = False
    idle = 0
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        places = []
        for path in files:
            place = window_place(path, pitch_x, pitch_y, columns, rows, fallback=False)
            if place is None:
                place = window_place(path, pitch_x, pitch_y, columns, rows)
                if place is not None:
                    print(f"{folder}: {os.path.basename(path)} located axis by axis at "
                          f"{place[0]},{place[1]}")
            if place is None:
                print(f"{folder}: cannot locate {os.path.basename(path)}")
                failed = True
                continue
            places.append(place)
        doubled = [place for place, count in collections.Counter(places).items() if count > 1]
        if doubled:
            print(f"{folder}: {len(doubled)} places hold more than one window: {doubled[:5]}")
            failed = True
        new = set(places) - covered
        covered |= set(places)
        idle = 0 if new else idle + 1
        markers = collections.Counter()
        violations = os.path.join(folder, "drc", "violations.txt")
        if not os.path.isfile(violations):
            print(f"{folder}: no drc/violations.txt")
            failed = True
        else:
            with open(violations) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) != 5 or not re.match(r"^-?\d", words[1]):
                        print(f"{folder}: marker line not understood: {line.strip()}")
                        failed = True
                        continue
                    markers[words[0]] += 1
        if not files:
            print(f"{folder}: no window layouts")
            failed = True
        print(f"{os.path.basename(folder.rstrip('/'))}: {len(places)} windows, {len(new)} not covered before, "
              f"{len(covered)} of {total} covered so far ({100.0 * len(covered) / total:.1f}%), "
              f"{sum(markers.values())} markers in {len(markers)} rules")
        for rule, count in sorted(markers.items()):
            print(f"    {rule:<20} {count}")
    print(f"draws in a row at the end that added no window: {idle}")
    unchecked = sorted((column, row) for column in range(columns) for row in range(rows)
                       if (column, row) not in covered)
    print(f"windows never checked: {len(unchecked)} (column, row from the lower left)")
    for start in range(0, len(unchecked), 12):
        print("    " + " ".join(f"{column},{row}" for column, row in unchecked[start:start + 12]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
