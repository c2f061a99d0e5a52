#!/usr/bin/env python3
"""Which of the die's DRC windows a sign-off drc run covered, from the window layouts it left in its folder.

The sign-off command cuts the die into a grid of windows and runs the deck on a sample of them, each written as
windowN.gds with the shapes around it. A window's grid cell is taken from the centre of the shapes cut at its edge. Several runs
given together are compared, and a list of points (an ECO's cells, say) is looked up in the union.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# shapes are cut at the window's edge with a margin, except long ones such as rails, which are kept whole
LOCAL_UM = 15.0


def window_centre(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = kdb.DBox()
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if not extent.empty() and extent.width() < LOCAL_UM and extent.height() < LOCAL_UM:
            box += extent
    if box.empty():
        raise ValueError("%s holds no shapes cut at a window's edge" % path)
    return box.center()


def covered(folder, columns, rows, width, height):
    paths = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not paths:
        raise ValueError("%s holds no window layouts" % folder)
    cells = {}
    for path in paths:
        centre = window_centre(path)
        cell = (min(columns - 1, int(centre.x / width)), min(rows - 1, int(centre.y / height)))
        if cell in cells:
            raise ValueError("%s and %s fall in one grid cell %s: the grid does not fit" % (cells[cell], path.name, cell))
        cells[cell] = path.name
    markers = Path(folder) / "violations.txt"
    count = len(markers.read_text().splitlines()) if markers.is_file() else None
    return set(cells), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, LABEL=FOLDER")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--point", action="append", default=[], metavar="X,Y", help="a point to look up, um")
    args = parser.parse_args()

    columns, rows = args.grid
    width, height = args.die[0] / columns, args.die[1] / rows
    union = set()
    for entry in args.folders:
        label, _, folder = entry.rpartition("=")
        cells, markers = covered(folder, columns, rows, width, height)
        new = len(cells - union)
        union |= cells
        spans = "columns %d to %d, rows %d to %d" % (min(c for c, _ in cells), max(c for c, _ in cells),
                                                      min(r for _, r in cells), max(r for _, r in cells))
        print("%-12s %4d windows (%s), %s marker lines in violations.txt, %d new to the union"
              % (label or folder, len(cells), spans, "no" if markers is None else markers,
                 new))
    print("union        %4d of %d windows (%.1f%%)" % (len(union), columns * rows, 100.0 * len(union) / (columns * rows)))
    for point in args.point:
        x, y = (float(value) for value in point.split(","))
        cell = (int(x / width), int(y / height))
        print("point %s in window column %d row %d: %s" % (point, cell[0], cell[1], "covered" if cell in union else "not covered"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("error: %s" % error)
        sys.exit(2)
