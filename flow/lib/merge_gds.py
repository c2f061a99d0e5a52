#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, taking every cell's drawing from the kit's GDS files and the
GDS of hardened blocks, with every cell defined once."""
import argparse
import fnmatch
import os
import sys

import klayout.db as kdb


VIA_PREFIX = "VIA_"


class Conflict(Exception):
    pass


def content(layout, cell):
    """The cell's shapes by GDS layer and its instances by child name, comparable across layouts. The DEF
    reader draws rectangles as polygons and the GDS reader returns them as boxes, so both go in as polygons."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            drawing = shape.polygon if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() else shape
            shapes.setdefault((info.layer, info.datatype), []).append(
                f"{drawing} {sorted(shape.properties().items())}")
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                       f"{(instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else ''} "
                       f"{sorted(instance.properties().items())}" for instance in cell.each_inst())
    return sorted((layer, sorted(texts)) for layer, texts in shapes.items()), instances


def fill(layout, target, library, source, mapping):
    for index in library.layer_indexes():
        if not source.shapes(index).is_empty():
            target.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        properties = instance.properties()
        if properties:
            target.insert(array, layout.properties_id(list(properties.items())))
        else:
            target.insert(array)


def merge_library(layout, path, origins, definition):
    """Draw the layout's empty cells from one GDS file. A cell of the file whose name the layout already
    draws must be the same drawing and is then used as it stands, so a block's copies of kit cells resolve
    to the kit's cells whichever file comes first. origins: {cell name: the file its drawing came from}."""
    library = kdb.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        raise Conflict(f"{path} has a database unit of {library.dbu} um, the layout {layout.dbu} um")
    tops = library.top_cells()
    block = tops[0].name if len(tops) == 1 else None

    # the file's cells that the layout names, with everything below them
    wanted = set()
    for cell in library.each_cell():
        if layout.cell(cell.name) is not None and not cell.is_empty():
            wanted.add(cell.cell_index())
            wanted.update(cell.called_cells())

    mapping = {}
    for index in library.each_cell_bottom_up():
        if index not in wanted:
            continue
        source = library.cell(index)
        name = source.name
        target = layout.cell(name)
        if target is not None and not target.is_empty() and content(library, source) != content(layout, target):
            # Via names are local to each DEF, and the router can give the same name to vias of
            # different enclosures in the block and the top. The block's via is kept under the
            # block's name in front.
            if origins[name] == definition and name.startswith(VIA_PREFIX) and block:
                name = f"{block}_{name}"
                print(f"merge_gds: via {source.name} of {path} differs from the one of {definition}, "
                      f"kept as {name}")
                target = layout.cell(name)
                if target is not None and not target.is_empty() and \
                        content(library, source) != content(layout, target):
                    raise Conflict(f"cell {name} is drawn twice, differently")
            else:
                raise Conflict(f"cell {name} of {path} differs from the one taken from {origins[name]}")
        if target is None or target.is_empty():
            if target is None:
                target = layout.create_cell(name)
            fill(layout, target, library, source, mapping)
            target.ghost_cell = False
            origins[name] = path
        mapping[index] = target.cell_index()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell libraries and hardened blocks")
    parser.add_argument("--layers", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="cells that may stay without a drawing (abstract-only macros)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    # relative paths count from the DEF's folder, so every LEF goes in as an absolute path
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.via_cellname_prefix = VIA_PREFIX

    # The reader would copy each GDS file's cells on their own and rename a block's copies of kit cells
    # with a "$1" suffix, so the macros are read empty and drawn here one file at a time.
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    origins = {cell.name: args.def_file for cell in layout.each_cell() if not cell.is_empty()}
    try:
        for path in args.gds:
            merge_library(layout, path, origins, args.def_file)
    except (Conflict, RuntimeError) as error:
        print(f"merge_gds: {error}", file=sys.stderr)
        return 1

    top = layout.top_cell()
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
    if empty:
        print(f"merge_gds: no drawing for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}", file=sys.stderr)
        return 1

    # no dates in the header, so that the same layout always gives the same file
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: wrote {args.out} with top cell {top.name} and {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
