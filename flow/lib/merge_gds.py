#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, taking every cell's drawing from the kit's GDS files."""
import argparse
import fnmatch
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--layers", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="cells that may stay without a drawing (abstract-only macros)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    # relative paths count from the DEF's folder, so every LEF and GDS goes in as an absolute path
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    options.lefdef_config.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(args.def_file, options)

    top = layout.top_cell()
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
    if empty:
        print(f"merge_gds: no drawing for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
