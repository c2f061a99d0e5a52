#!/usr/bin/env python3
"""Pin order of a finished block for hand-off: each signal pin with its edge, its place along that edge,
its layer and direction, in order around the die from the north-west corner, clockwise."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import design_files as df  # noqa: E402
from check_floorplan import pin_side  # noqa: E402

EDGE_ORDER = ("north", "east", "south", "west")


def along(design, pin, side):
    x0, y0, x1, y1 = design.die
    if side == "north":
        return pin.x - x0
    if side == "east":
        return y1 - pin.y
    if side == "south":
        return x1 - pin.x
    return pin.y - y0


def pin_rows(design):
    rows = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.status not in ("PLACED", "FIXED", "COVER"):
            raise df.FormatError("pin %s is not placed" % pin.name)
        side = pin_side(design, pin)
        if side == "inside":
            raise df.FormatError("pin %s is not on an edge of the die" % pin.name)
        rows.append((EDGE_ORDER.index(side), along(design, pin, side), pin, side))
    if not rows:
        raise df.FormatError("no signal pins")
    rows.sort(key=lambda row: (row[0], row[1], row[2].name))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        design = df.read_def(args.def_file, with_nets=False)
        rows = pin_rows(design)
    except (OSError, ValueError, df.FormatError) as error:
        print("pin_order: %s" % error, file=sys.stderr)
        return 1

    units = design.units
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "offset_um", "x_um", "y_um", "layer"])
        for _, offset, pin, side in rows:
            writer.writerow([pin.name, pin.direction, side, "%.3f" % (offset / units),
                             "%.3f" % (pin.x / units), "%.3f" % (pin.y / units), " ".join(pin.layers)])
    print("pin_order: %d pins of %s written to %s" % (len(rows), design.design, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
