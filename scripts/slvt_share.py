#!/usr/bin/env python3
"""Share of SLVT cells at each level, from a synthesized netlist or a placed DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import design_files as df  # noqa: E402

LIMIT_PERCENT = 28.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def cell_names(path):
    if path.endswith(".def") or path.endswith(".def.gz"):
        design = df.read_def(path, with_nets=False)
        return design.design, [c.master for c in design.components.values()]
    netlist = df.read_verilog([path])
    top = netlist.top()
    return top.name, [cell for _, cell, _ in df.flatten(netlist).cells]


def count(cells, macros):
    flavours = {}
    for cell in cells:
        match = KIT_CELL.match(cell)
        if match:
            if not PHYSICAL.match(cell):
                flavour = FLAVOURS[match.group(1)]
                flavours[flavour] = flavours.get(flavour, 0) + 1
        elif cell not in macros:
            raise df.FormatError("%s is neither a kit cell nor a macro named by the LEFs" % cell)
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="one netlist (.v) or DEF for each level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros and hardened blocks")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()
    status = 0
    try:
        macros = {name for name, master in df.read_lef(args.lef).items() if master.is_block}
        for path in args.designs:
            level, cells = cell_names(path)
            flavours = count(cells, macros)
            total = sum(flavours.values())
            if total == 0:
                raise df.FormatError("%s holds no standard cell" % path)
            share = 100.0 * flavours.get("SLVT", 0) / total
            ok = share <= args.limit
            detail = ", ".join("%s %d" % (name, flavours[name]) for name in sorted(flavours))
            print("%s  %-10s SLVT %.1f%% of %d cells (%s), limit %.0f%%"
                  % ("ok  " if ok else "MISS", level, share, total, detail, args.limit))
            status = max(status, df.verdict("%s.slvt_share" % level, ok, args.pending))
    except (OSError, df.FormatError, ValueError) as error:
        print("error: %s" % error)
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
