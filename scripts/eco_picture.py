#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROTATED = ("E", "W", "FE", "FW")
BOUNDARIES = ((100, 0), (235, 0))
CLUSTER_GAP_UM = 1.5
PANEL_MARGIN_UM = 1.0


class FormatError(Exception):
    pass


def cells(count):
    return f"{count} cell" if count == 1 else f"{count} cells"


def read_components(path):
    units = die = None
    components = {}
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not section:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] == ["COMPONENTS"]:
                    section = True
                continue
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    i = words.index(status)
                    place = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
            components[words[1]] = (words[2], place)
        else:
            raise FormatError(f"{path}: no COMPONENTS section")
    if units is None or die is None:
        raise FormatError(f"{path}: no UNITS or DIEAREA before the components")
    return units, die, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def size(layout, sizes, name):
    if name in sizes:
        width, height = sizes[name]
        return kdb.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        raise FormatError(f"the GDS has no drawing of {name} and no LEF gives its size")

    # The kit's cells and the DEF reader's blocks carry a boundary layer at the row grid; the drawing
    # itself overhangs it with wells and pin labels.
    for layer, datatype in BOUNDARIES:
        index = layout.find_layer(layer, datatype)
        if index is not None and not cell.shapes(index).is_empty():
            return kdb.Region(cell.shapes(index)).bbox()
    return cell.bbox()


def place_box(layout, sizes, scale, name, component):
    master, place = component
    if place is None:
        raise FormatError(f"{name} is not placed")
    x, y, orient = place
    box = size(layout, sizes, master)
    width, height = (box.height(), box.width()) if orient in ROTATED else (box.width(), box.height())
    return kdb.Box(round(x * scale), round(y * scale), round(x * scale) + width, round(y * scale) + height)


def new_layer(layout, layer, datatype):
    if layout.find_layer(layer, datatype) is not None:
        raise FormatError(f"layer {layer}/{datatype} is already used in the GDS")
    return layout.layer(layer, datatype)


def clusters(boxes, gap):
    grown = kdb.Region([box.enlarged(gap, gap) for box in boxes]).merged()
    groups = []
    for polygon in grown.each():
        frame = polygon.bbox()
        members = [box for box in boxes if frame.contains(box.center())]
        outline = kdb.Box()
        for box in members:
            outline += box
        groups.append((outline, len(members)))
    return sorted(groups, key=lambda group: -group[0].top)


def mark_style(source, name, color, width):
    properties = klay.LayerPropertiesNode()
    properties.source = source
    properties.name = name
    properties.frame_color = properties.fill_color = color
    properties.dither_pattern = 1
    properties.width = width
    return properties


def open_view(layout, lyp):
    view = klay.LayoutView()
    for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("drawing-workers", "2")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.load_layer_props(lyp)

    # Hide the die boundary, whose hatch covers everything, and the pin and label purposes, whose
    # texts would bury the panel labels.
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if node.source_layer == 235 or node.source_datatype in (2, 251):
            node.visible = False
        layers.next()
    view.insert_layer(view.end_layers(), mark_style("1000/2@1", "memories", 0x00ffff, 2))
    view.insert_layer(view.end_layers(), mark_style("1000/1@1", "ECO clusters", 0xffff00, 2))
    view.insert_layer(view.end_layers(), mark_style("1000/0@1", "ECO cells", 0xff00ff, 3))
    return view


def render(view, cell, box, out, width):
    view.select_cell(cell.cell_index(), 0)
    view.max_hier()
    dbox = box.to_dtype(view.active_cellview().layout().dbu)
    height = round(width * dbox.height() / dbox.width())
    view.save_image_with_options(out, width, height, 0, 0, 0, dbox, False)
    add_text_chunk(out, "drawn by scripts/eco_picture.py from the ECO's GDS")


def add_text_chunk(path, text):
    with open(path, "rb") as handle:
        data = handle.read()
    chunk = b"tEXtSoftware\0" + text.encode()
    block = struct.pack(">I", len(chunk) - 4) + chunk + struct.pack(">I", zlib.crc32(chunk))
    # the text goes right after the 33 bytes of signature and header
    with open(path, "wb") as handle:
        handle.write(data[:33] + block + data[33:])


def main():
    parser = argparse.ArgumentParser(description="Picture of the hub with the cells an ECO added marked.")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--start-def", required=True, help="the DEF the ECO started from")
    parser.add_argument("--gds", required=True, help="the ECO's merged GDS")
    parser.add_argument("--between", nargs=2, required=True, metavar=("WEST", "EAST"), help="tile instances")
    parser.add_argument("--lyp", required=True, help="KLayout layer properties")
    parser.add_argument("--lef", nargs="*", default=[], help="sizes of the macros drawn as abstracts only")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells-out", help="a second picture, close to the new cells")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    try:
        units, die, components = read_components(args.def_file)
        _, _, start = read_components(args.start_def)
        # the refill after the ECO gives fill cells new names, so they are left out
        new = [name for name in components if name not in start]
        added = sorted(name for name in new if not PHYSICAL.match(components[name][0]))
        if not added:
            raise FormatError(f"no cell of {args.def_file} is new against {args.start_def}")
        for name in args.between:
            if name not in components:
                raise FormatError(f"{args.def_file} has no instance {name}")

        sizes = read_sizes(args.lef)
        layout = kdb.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        scale = 1 / (units * layout.dbu)
        cell_layer = new_layer(layout, 1000, 0)
        cluster_layer = new_layer(layout, 1000, 1)
        abstract_layer = new_layer(layout, 1000, 2)

        # new cells
        boxes = [place_box(layout, sizes, scale, name, components[name]) for name in added]
        outline = kdb.Box()
        for box in boxes:
            top.shapes(cell_layer).insert(box)
            outline += box
        groups = clusters(boxes, round(CLUSTER_GAP_UM / layout.dbu))
        margin = round(PANEL_MARGIN_UM / layout.dbu)

        # The memories are abstracts with no drawing in the GDS, so their outlines come from the DEF.
        for name, component in components.items():
            cell = layout.cell(component[0])
            if cell is not None and cell.is_empty() and component[0] in sizes and component[1] is not None:
                top.shapes(abstract_layer).insert(place_box(layout, sizes, scale, name, component))

        # hub
        west = place_box(layout, sizes, scale, args.between[0], components[args.between[0]])
        east = place_box(layout, sizes, scale, args.between[1], components[args.between[1]])
        if east.left <= west.right:
            raise FormatError(f"{args.between[1]} is not east of {args.between[0]}")
        hub = kdb.Box(west.right, round(die[1] * scale), east.left, round(die[3] * scale))

        # clusters in panels of one size, north to south in rows
        panels = layout.create_cell("eco_panels")
        width = max(group.width() for group, _ in groups) + 2 * margin
        height = max(group.height() for group, _ in groups) + 2 * margin
        columns = math.ceil(math.sqrt(len(groups)))
        for i, (group, count) in enumerate(groups):
            center = group.center()
            frame = kdb.Box(center.x - width // 2, center.y - height // 2,
                            center.x + width // 2, center.y + height // 2)
            clip = layout.clip(top.cell_index(), frame)
            x = (i % columns) * (width + margin)
            y = -(i // columns) * (height + 2 * margin)
            panels.insert(kdb.CellInstArray(clip, kdb.Trans(x - frame.left, y - frame.bottom)))
            panels.shapes(cluster_layer).insert(kdb.Box(x, y, x + width, y + height))
            text = f"{cells(count)} near {center.x * layout.dbu:.1f} {center.y * layout.dbu:.1f} um"
            panels.shapes(cluster_layer).insert(kdb.Text(text, kdb.Trans(x, y - margin // 2)))
        sheet = panels.bbox().enlarged(margin // 2, margin)

        # the clips are copies, so frames drawn after them show in the hub only
        for group, _ in groups:
            top.shapes(cluster_layer).insert(group.enlarged(margin, margin))

        # The view owns the layout once it shows it, so both pictures come from the one view.
        view = open_view(layout, args.lyp)
        render(view, top, hub, args.out, args.width)
        if args.cells_out:
            render(view, panels, sheet, args.cells_out, args.width)
    except (OSError, RuntimeError, ValueError, IndexError, FormatError) as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 1

    um = layout.dbu
    print(f"eco_picture: {cells(len(added))} new in {args.def_file} marked ({len(new) - len(added)} fill cells "
          f"left out), within ({outline.left * um:.3f} {outline.bottom * um:.3f}) "
          f"({outline.right * um:.3f} {outline.top * um:.3f}) um, in {len(groups)} clusters")
    for group, count in groups:
        print(f"eco_picture:   {cells(count)} within ({group.left * um:.3f} {group.bottom * um:.3f}) "
              f"({group.right * um:.3f} {group.top * um:.3f}) um")
    print(f"eco_picture: wrote {args.out}" + (f" and {args.cells_out}" if args.cells_out else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
