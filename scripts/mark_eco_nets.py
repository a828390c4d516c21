#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_eco_nets.py    ECO nets and used spares on a layout picture
# ----------------------------------------------------------------------------
"""Usage: mark_eco_nets.py IN.png CHANGED.def ECO_REPORT OUT.png [X1,Y1,X2,Y2 ZOOM.png]

Reads a picture drawn over exactly the die of CHANGED.def, dims it to grey
and draws the wiring of the nets of the ECO report's "nets routed again"
list, with the spares of its "spares used" list boxed. Nets that a spare
output drives are new and drawn yellow, nets the report notes as moved by
the router orange, and the other rerouted nets cyan. Spares are boxed in
white. With a box in um, a zoomed view of that part of the die is written
to ZOOM.png as well. Exits 1 on an input that cannot be read.
"""
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import InputError, read_def, read_report  # noqa: E402
from mark_spares import read_def as read_spares  # noqa: E402
from shrink_png import read_png, write_png  # noqa: E402

NEW_NET = (255, 230, 0)
OLD_NET = (0, 235, 255)
MOVED_NET = (255, 120, 0)
SPARE = (255, 255, 255)
ZOOM_PIXELS = 1400


class Frame:
    """Maps DEF units to the pixels of a picture of the die box x1 y1 x2 y2."""

    def __init__(self, image, units, box):
        self.image = image
        self.units = units
        self.box = box
        self.height, self.width, _ = image.shape
        self.scale_x = self.width / (box[2] - box[0])
        self.scale_y = self.height / (box[3] - box[1])

    def pixel(self, x, y):
        return ((numpy.asarray(x, dtype=float) - self.box[0]) * self.scale_x,
                self.height - 1 - (numpy.asarray(y, dtype=float) - self.box[1]) * self.scale_y)

    def stamp(self, columns, rows, half, colour):
        columns = numpy.round(columns).astype(int)
        rows = numpy.round(rows).astype(int)
        for step_x in range(-half, half + 1):
            for step_y in range(-half, half + 1):
                keep = ((columns + step_x >= 0) & (columns + step_x < self.width)
                        & (rows + step_y >= 0) & (rows + step_y < self.height))
                self.image[rows[keep] + step_y, columns[keep] + step_x] = colour

    def line(self, x1, y1, x2, y2, half, colour):
        (column1, column2), (row1, row2) = self.pixel([x1, x2], [y1, y2])
        samples = int(max(abs(column2 - column1), abs(row2 - row1)) * 2) + 1
        fraction = numpy.linspace(0.0, 1.0, samples)
        self.stamp(column1 + (column2 - column1) * fraction, row1 + (row2 - row1) * fraction, half, colour)

    def outline(self, column, row, half, thickness, colour):
        left, right = int(round(column - half)), int(round(column + half))
        top, bottom = int(round(row - half)), int(round(row + half))
        if right < 0 or bottom < 0 or left >= self.width or top >= self.height:
            return
        for edge in range(thickness):
            for row_index in (top + edge, bottom - edge):
                if 0 <= row_index < self.height:
                    self.image[row_index, max(left, 0):min(right + 1, self.width)] = colour
            for column_index in (left + edge, right - edge):
                if 0 <= column_index < self.width:
                    self.image[max(top, 0):min(bottom + 1, self.height), column_index] = colour


def draw(frame, nets, kinds, spares, half):
    colours = {"new": NEW_NET, "old": OLD_NET, "moved": MOVED_NET}

    # Old nets first, so the new ones lie on top
    for kind in ("old", "moved", "new"):
        for name in sorted(name for name in nets if kinds[name] == kind):
            for shape in nets[name]:
                if shape.kind == "wire":
                    frame.line(shape.x1, shape.y1, shape.x2, shape.y2, half, colours[kind])
                else:
                    frame.line(shape.x1, shape.y1, shape.x2, shape.y2, half + 1, colours[kind])

    box_half = max(5.0, 0.6 * frame.units * frame.scale_x)
    for _, x, y in spares:
        column, row = frame.pixel(x, y)
        frame.outline(float(column), float(row), box_half, 2, SPARE)


def main():
    if len(sys.argv) not in (5, 7):
        raise SystemExit(__doc__)
    picture, def_path, report_path, out_path = sys.argv[1:5]
    try:
        rerouted, used, created = read_report(report_path)
        units, die, nets = read_def(def_path, {name for name, _ in rerouted})
    except InputError as error:
        print(f"mark_eco_nets: {error}")
        return 1
    missing = sorted({name for name, _ in rerouted} - set(nets))
    if missing:
        print(f"mark_eco_nets: {len(missing)} rerouted nets not in {def_path}: {' '.join(missing[:5])}")
        return 1
    if len(sys.argv) == 7:
        match = re.match(r"^(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)$", sys.argv[5])
        if not match:
            print(f"mark_eco_nets: box '{sys.argv[5]}' is not X1,Y1,X2,Y2 in um")
            return 1
        x1, y1, x2, y2 = (float(value) * units for value in match.groups())
        if not (die[0] <= x1 < x2 <= die[2] and die[1] <= y1 < y2 <= die[3]):
            print(f"mark_eco_nets: box '{sys.argv[5]}' is not inside the die")
            return 1
    kinds = {}
    for name, note in rerouted:
        kinds[name] = "new" if name in created else "moved" if note else "old"

    used_names = {name for name, _ in used}
    _, _, placed = read_spares(def_path)
    spares = [spare for spare in placed if spare[0] in used_names]
    if len(spares) != len(used_names):
        absent = sorted(used_names - {spare[0] for spare in spares})
        print(f"mark_eco_nets: {len(absent)} used spares not placed in {def_path}: {' '.join(absent[:5])}")
        return 1

    # Grey, darker base so the bright wires stand out over a routed layout
    base = read_png(picture).astype(float)
    if abs(base.shape[1] / base.shape[0] - (die[2] - die[0]) / (die[3] - die[1])) > 0.01:
        print(f"mark_eco_nets: {picture} is {base.shape[1]} x {base.shape[0]} pixels, not drawn over the die")
        return 1
    grey = base.mean(axis=2, keepdims=True)
    image = (0.35 * grey + 0.15 * base).round().astype(numpy.uint8)

    frame = Frame(image.copy(), units, die)
    draw(frame, nets, kinds, spares, 1)
    write_png(out_path, frame.image)
    counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in ("new", "old", "moved")}
    print(f"mark_eco_nets: {counts['new']} new nets (yellow), {counts['old']} rerouted nets (cyan), "
          f"{counts['moved']} nets moved by the router (orange), {len(spares)} spares (white) on {out_path}")

    if len(sys.argv) == 7:
        whole = Frame(image, units, die)
        (left, right), (bottom, top) = whole.pixel([x1, x2], [y1, y2])
        left, right = int(numpy.floor(left)), int(numpy.ceil(right))
        top, bottom = int(numpy.floor(top)), int(numpy.ceil(bottom))
        crop = image[max(top, 0):min(bottom, whole.height), max(left, 0):min(right, whole.width)]
        factor = max(1, round(ZOOM_PIXELS / max(crop.shape[:2])))
        zoomed = numpy.repeat(numpy.repeat(crop, factor, axis=0), factor, axis=1)

        # The crop starts on whole pixels, so the zoomed frame is the box those pixels span
        span = (die[0] + max(left, 0) / whole.scale_x,
                die[3] - min(bottom, whole.height) / whole.scale_y,
                die[0] + min(right, whole.width) / whole.scale_x,
                die[3] - max(top, 0) / whole.scale_y)
        frame = Frame(zoomed, units, span)
        draw(frame, nets, kinds, spares, max(1, factor // 2))
        write_png(sys.argv[6], frame.image)
        print(f"mark_eco_nets: {sys.argv[5]} um at {factor}x on {sys.argv[6]} "
              f"({zoomed.shape[1]} x {zoomed.shape[0]} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
