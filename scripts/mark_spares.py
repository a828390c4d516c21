#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_spares.py    Spare cells marked on a layout picture
# ----------------------------------------------------------------------------
"""Usage: mark_spares.py IN.png LAYOUT.def OUT.png

Reads a picture drawn over exactly the die of LAYOUT.def, marks every
component named spare_* with a filled square and each cluster's centre
with a ring of the 15 um reach, and writes the result. Exits 1 if the DEF
has no die area or no spare component.
"""
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shrink_png import read_png, write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = (230, 20, 20)
RING = (255, 200, 0)
REACH_UM = 15.0


def read_def(path):
    units = None
    die = None
    spares = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and match.group(1).startswith("spare_"):
                    spares.append((match.group(1), int(match.group(3)), int(match.group(4))))
    return units, die, spares


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    units, die, spares = read_def(sys.argv[2])
    if not units or not die:
        print(f"mark_spares: no units or die area in {sys.argv[2]}")
        return 1
    if not spares:
        print(f"mark_spares: no spare component in {sys.argv[2]}")
        return 1
    image = read_png(sys.argv[1]).copy()
    height, width, _ = image.shape
    scale_x = width / ((die[2] - die[0]) / units)
    scale_y = height / ((die[3] - die[1]) / units)

    def pixel(x, y):
        column = int(round((x / units - die[0] / units) * scale_x))
        row = int(round(height - 1 - (y / units - die[1] / units) * scale_y))
        return min(max(column, 0), width - 1), min(max(row, 0), height - 1)

    clusters = collections.defaultdict(list)
    for name, x, y in spares:
        column, row = pixel(x, y)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = SPARE
        clusters[name.rsplit("_", 1)[0]].append((x, y))

    rows, columns = numpy.mgrid[0:height, 0:width]
    radius = REACH_UM * scale_x
    for places in clusters.values():
        centre_x = sum(x for x, _ in places) / len(places)
        centre_y = sum(y for _, y in places) / len(places)
        column, row = pixel(centre_x, centre_y)
        distance = numpy.hypot(columns - column, rows - row)
        image[numpy.abs(distance - radius) < 0.8] = RING
    write_png(sys.argv[3], image)
    print(f"mark_spares: {len(spares)} spares in {len(clusters)} clusters marked on {sys.argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
