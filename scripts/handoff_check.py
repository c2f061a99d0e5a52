#!/usr/bin/env python3
"""Read the hand-off views of a block back as chip integration would: the abstract and the GDS together,
and one port-to-register path of each Liberty view against the block's own timing at that corner."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ("SS", "TT", "FF")

# GDS against LEF: SIZE and pin rectangles are written in nm steps, the GDS in quarter nm
OUTLINE_TOLERANCE_UM = 0.001

# The view is written from the same netlist, derates and extraction as the block's own timing, so the two
# figures part only by the interpolation of the view's slew tables, well under a ps. 10 ps stays below the
# gap between neighbouring corners on a port path, so a stale view or one of the wrong corner fails.
TIMING_TOLERANCE_PS = 10.0


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, passed, name, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failed += 1


# layer map

def read_layer_map(path):
    """{name: (layer, datatype)} from the LEF/DEF layer map of a KLayout technology file."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer map {path}: {error}")
    text = tree.findtext("reader-options/lefdef/layer-map") or ""
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}
    if not layers:
        raise Unreadable(f"layer map {path}: no LEF/DEF layer map")
    return layers


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = (0.0, 0.0)
        self.pins = {}
        self.uses = {}
        self.obstructions = {}


def read_lef(path, name=None):
    """The MACRO (the first, or the one named) with its pins' and obstructions' rectangles by layer."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"LEF {path}: {error}")
    macro = None
    pin = None
    in_port = in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if macro is None:
            if head == "MACRO" and (name is None or words[1] == name):
                macro = Macro(words[1])
            continue
        if head == "END":
            if len(words) == 1:
                in_port = in_obs = False
                layer = None
            elif words[1] == macro.name:
                break
            elif words[1] == pin:
                pin = None
        elif head == "PIN":
            pin = words[1]
            macro.pins[pin] = []
            macro.uses[pin] = "SIGNAL"
        elif head == "PORT":
            in_port = True
        elif head == "OBS":
            in_obs = True
        elif head == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif head == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        elif head == "FOREIGN" and len(words) >= 4:
            macro.foreign = (float(words[2]), float(words[3]))
        elif head == "USE" and pin is not None and not in_port:
            macro.uses[pin] = words[1]
        elif head == "LAYER" and (in_port or in_obs):
            layer = words[1]
            if in_obs:
                macro.obstructions.setdefault(layer, [])
        elif head == "RECT" and layer is not None:
            values = words[3:] if words[1] == "MASK" else words[1:]
            try:
                x0, y0, x1, y1 = map(float, values)
            except ValueError:
                raise Unreadable(f"LEF {path} line {number}: can't read '{line.strip()}'")
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_obs:
                macro.obstructions[layer].append(box)
            else:
                macro.pins[pin].append((layer, box))
        elif head == "POLYGON" and in_port:
            raise Unreadable(f"LEF {path} line {number}: pin {pin} has a polygon, which this check does not read")
    if macro is None:
        raise Unreadable(f"LEF {path}: no MACRO{' ' + name if name else ''}")
    if macro.size is None:
        raise Unreadable(f"LEF {path}: MACRO {macro.name} has no SIZE")
    if macro.origin != (0.0, 0.0) or macro.foreign != (0.0, 0.0):
        raise Unreadable(f"LEF {path}: MACRO {macro.name} has an ORIGIN or FOREIGN offset, which this check does not read")
    return macro


# GDS against LEF

def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match[1]) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def cell_content(layout, cell):
    """Shapes by GDS layer and instances by child name. Rectangles count as polygons, as a box and a
    rectangular polygon stream out alike."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            drawing = shape.polygon if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() else shape
            shapes.setdefault((info.layer, info.datatype), []).append(str(drawing))
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                       f"{(instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else ''}"
                       for instance in cell.each_inst())
    return sorted((layer, sorted(texts)) for layer, texts in shapes.items()), instances


def drawn_twice(layout):
    """Groups of names of drawn cells with the same content. Cells are first sorted by their bounding box,
    shape counts and instance count, and only those that agree there are compared shape by shape."""
    candidates = {}
    for cell in layout.each_cell():
        if cell.is_empty():
            continue
        counts = []
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                counts.append((info.layer, info.datatype, cell.shapes(index).size()))
        key = (str(cell.bbox()), tuple(sorted(counts)), cell.child_instances())
        candidates.setdefault(key, []).append(cell)
    groups = []
    for group in candidates.values():
        by_content = {}
        for cell in group if len(group) > 1 else []:
            by_content.setdefault(repr(cell_content(layout, cell)), []).append(cell.name)
        groups += [sorted(names) for names in by_content.values() if len(names) > 1]
    return sorted(groups)


def check_layout(lef_path, gds_path, layer_path, report, supplies=("VDD", "VSS"), supply_layers=("M8", "M9"),
                 obstruction_top="M7", abstract_only=()):
    import klayout.db as kdb

    layers = read_layer_map(layer_path)
    macro = read_lef(lef_path)
    layout = kdb.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        raise Unreadable(f"GDS {gds_path}: {error}")
    top = layout.cell(macro.name)
    if top is None:
        raise Unreadable(f"GDS {gds_path}: no cell {macro.name}")
    tops = [cell.name for cell in layout.top_cells()]
    report.add(tops == [macro.name], "gds top cell", f"{', '.join(tops)} (LEF MACRO {macro.name})")
    dbu = layout.dbu

    def shapes(name):
        if name not in layers:
            return []
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(top.shapes(index).each())

    def box_um(box):
        return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)

    # outline
    outline = [shape.bbox() for shape in shapes("DIEAREA") if shape.is_box() or shape.is_polygon()]
    frame = box_um(outline[0]) if len(outline) == 1 else box_um(top.bbox())
    source = "DIEAREA outline" if len(outline) == 1 else "bounding box"
    width, height = frame[2] - frame[0], frame[3] - frame[1]
    sized = abs(width - macro.size[0]) <= OUTLINE_TOLERANCE_UM and abs(height - macro.size[1]) <= OUTLINE_TOLERANCE_UM
    report.add(sized, "outline", f"LEF SIZE {macro.size[0]:.3f} x {macro.size[1]:.3f} um, GDS {source} "
               f"{width:.4f} x {height:.4f} um at ({frame[0]:.3f}, {frame[1]:.3f}), tolerance {OUTLINE_TOLERANCE_UM} um")
    drawn = box_um(top.bbox())
    spill = max(frame[0] - drawn[0], frame[1] - drawn[1], drawn[2] - frame[2], drawn[3] - frame[3])
    report.add(spill <= OUTLINE_TOLERANCE_UM, "drawing inside outline",
               f"GDS bounding box {drawn[2] - drawn[0]:.4f} x {drawn[3] - drawn[1]:.4f} um, "
               f"{max(spill, 0):.4f} um beyond the outline")

    # GDS pins by layer: shapes of the .PIN purpose, and labels of the .LABEL or .PIN purpose
    pin_shapes = {}
    labels = {}
    for name in layers:
        if not re.fullmatch(r"M\d+", name):
            continue
        pin_shapes[name] = [(box_um(shape.bbox()), shape.property(1)) for shape in shapes(f"{name}.PIN")
                            if not shape.is_text()]
        labels[name] = [(shape.text_string, (shape.text_pos.x * dbu, shape.text_pos.y * dbu))
                        for purpose in ("LABEL", "PIN") for shape in shapes(f"{name}.{purpose}") if shape.is_text()]

    def matches(pin, layer, box):
        """GDS pin shapes on the layer that overlap the LEF rectangle and carry the pin's name."""
        found = []
        for shape_box, net in pin_shapes.get(layer, []):
            if not overlaps(shape_box, box):
                continue
            named = net == pin or any(text == pin and inside(point, shape_box) for text, point in labels[layer])
            if named:
                found.append(shape_box)
        return found

    # signal pins
    signals = [pin for pin, use in macro.uses.items() if use not in ("POWER", "GROUND")]
    faults = []
    for pin in signals:
        rectangles = macro.pins[pin]
        if not rectangles:
            faults.append(f"{pin} has no LEF rectangle")
            continue
        for layer, box in rectangles:
            if matches(pin, layer, box):
                continue
            elsewhere = sorted(other for other, texts in labels.items() if other != layer
                               and any(text == pin for text, _ in texts))
            if any(text == pin for text, _ in labels.get(layer, [])):
                faults.append(f"{pin} on {layer}: the GDS pin is away from the LEF rectangle {box}")
            elif elsewhere:
                faults.append(f"{pin} on {layer}: the GDS has it on {', '.join(elsewhere)} only")
            else:
                faults.append(f"{pin} on {layer}: no GDS pin of that name")
    report.add(bool(signals) and not faults, "signal pins",
               f"{len(signals) - len({fault.split()[0] for fault in faults})} of {len(signals)} LEF signal pins "
               f"have a named GDS pin shape on the same layer over the LEF rectangle"
               + (f"; {'; '.join(faults[:5])}" + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
                  if faults else ""))

    names = set(macro.pins)
    extra = sorted({text for texts in labels.values() for text, _ in texts} - names)
    report.add(not extra, "gds labels", f"{sum(len(texts) for texts in labels.values())} labels, "
               f"{len(extra)} without a LEF pin" + (f" ({', '.join(extra[:5])})" if extra else ""))

    # supply pins on the top metals
    for supply in supplies:
        faults = []
        found = []
        uses = macro.uses.get(supply)
        if uses not in ("POWER", "GROUND"):
            faults.append(f"no LEF supply pin {supply}" if uses is None else f"LEF pin {supply} is USE {uses}")
        for layer in supply_layers:
            boxes = [box for rectangle_layer, box in macro.pins.get(supply, []) if rectangle_layer == layer]
            shapes_here = [box for box in boxes if matches(supply, layer, box)]
            found.append(f"{layer} {len(shapes_here)}/{len(boxes)}")
            if not boxes:
                faults.append(f"no LEF rectangle on {layer}")
            elif not shapes_here:
                faults.append(f"no named GDS pin shape on {layer} over the LEF rectangles")
        report.add(not faults, f"supply {supply}", f"LEF rectangles with a GDS pin shape: {', '.join(found)}"
                   + (f"; {'; '.join(faults)}" if faults else ""))

    # obstructions up to the top routing layer of the block
    metals = sorted(index for index in map(metal_index, macro.obstructions) if index is not None)
    wanted = metal_index(obstruction_top)
    missing = [f"M{index}" for index in range(1, wanted + 1) if index not in metals]
    report.add(not missing, "obstructions", f"LEF OBS on {', '.join(f'M{index}' for index in metals) or 'no metal'}"
               + (f"; missing {', '.join(missing)}" if missing else f", reaching {obstruction_top}"))

    # cells without a drawing
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in abstract_only)]
    report.add(not unexpected, "cells without drawing",
               f"{len(empty)} of {layout.cells()} cells ({', '.join(empty) or 'none'})"
               + (f"; not abstract-only: {', '.join(unexpected)}" if unexpected else ""))

    # every cell defined once: no copy renamed with a "$N" suffix, no drawing under two names
    cells = {cell.name for cell in layout.each_cell()}
    renamed = sorted(name for name in cells if (base := re.sub(r"\$\d+$", "", name)) != name and base in cells)
    twins = drawn_twice(layout)
    report.add(not renamed and not twins, "cells defined once",
               f"{layout.cells()} cells, {len(renamed)} renamed copies"
               + (f" ({', '.join(renamed[:5])}{' and more' if len(renamed) > 5 else ''})" if renamed else "")
               + f", {len(twins)} drawings under more than one name"
               + (f" ({'; '.join(' = '.join(group) for group in twins[:5])})" if twins else ""))


# Liberty ports, for the wrapper

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^(){};]*)\)\s*\{|\{|\}|(\w+)\s*:\s*([^;{}]*);|\\\n|"(?:[^"\\]|\\.)*"|[^{}]',
                           re.S)


def read_liberty_ports(path, cell):
    """[(name, direction, (msb, lsb) or None)] of the cell's pins and buses, in the file's order."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"Liberty {path}: {error}")
    stack = []
    types = {}
    ports = []
    current = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value = match[1], match[2], match[3], match[4]
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group in ("pin", "bus") and len(stack) == 3 and stack[1] == ("cell", cell):
                current = {"kind": group, "name": argument, "direction": None, "type": None}
                ports.append(current)
        elif match[0] == "{":
            stack.append(("", ""))
        elif match[0] == "}":
            if not stack:
                raise Unreadable(f"Liberty {path}: unbalanced braces")
            stack.pop()
            if len(stack) < 3:
                current = None
        elif attribute:
            value = value.strip().strip('"')
            if len(stack) == 2 and stack[1][0] == "type":
                types.setdefault(stack[1][1], {})[attribute] = value
            elif current is not None and len(stack) == 3:
                if attribute == "direction":
                    current["direction"] = value
                elif attribute == "bus_type":
                    current["type"] = value
    result = []
    for port in ports:
        if port["direction"] not in ("input", "output", "inout"):
            raise Unreadable(f"Liberty {path}: {cell}/{port['name']} has no direction")
        bits = None
        if port["kind"] == "bus":
            declared = types.get(port["type"], {})
            if "bit_from" not in declared or "bit_to" not in declared:
                raise Unreadable(f"Liberty {path}: bus {port['name']} has no type {port['type']}")
            bits = (int(declared["bit_from"]), int(declared["bit_to"]))
        result.append((port["name"], port["direction"], bits))
    if not result:
        raise Unreadable(f"Liberty {path}: no cell {cell} with pins")
    return result


def write_wrapper(ports, cell, module, path):
    names = [name for name, _, _ in ports]
    lines = [f"module {module} ({', '.join(names)});"]
    for name, direction, bits in ports:
        lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_block ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def compare_pins(ports, signals, corner, report):
    bits = set()
    for name, _, span in ports:
        if span is None:
            bits.add(name)
        else:
            step = 1 if span[1] >= span[0] else -1
            bits.update(f"{name}[{index}]" for index in range(span[0], span[1] + step, step))
    only_view = sorted(bits - signals)
    only_lef = sorted(signals - bits)
    report.add(not only_view and not only_lef, f"view pins {corner}",
               f"{len(bits)} Liberty pins, {len(signals)} LEF signal pins"
               + (f"; Liberty only: {', '.join(only_view[:5])}" if only_view else "")
               + (f"; LEF only: {', '.join(only_lef[:5])}" if only_lef else ""))


# timing sessions

BLOCK_SESSION = """\
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CHECK_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_$::env(CHECK_CORNER)) $::env(CHECK_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

report_checks -from [get_ports $::env(CHECK_PORT)] -path_delay max -format full_clock_expanded -digits 3 \\
    > $::env(CHECK_REPORT)
"""

VIEW_SESSION = """\
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CHECK_VIEW_LEF)] {
    read_lef $lef
}

# the kit's cells only for the constraints' driving cells
foreach lib $::env(LIBS_$::env(CHECK_CORNER)) {
    read_liberty $lib
}
read_liberty $::env(CHECK_VIEW_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_WRAPPER_TOP)

# Exceptions and derates that name the block's inside find nothing in the wrapper, and an empty list
# would widen them to every path, so they are left out and listed.
set skipped {}
proc guarded {command words} {
    set lists {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
    for {set i 0} {$i < [llength $words]} {incr i} {
        if {[lindex $words $i] in $lists && ![llength [lindex $words [expr {$i + 1}]]]} {
            lappend ::skipped $command
            return
        }
    }
    set last [lindex $words end]
    if {$command eq "set_timing_derate" && ![string is double -strict $last] && ![llength $last]} {
        lappend ::skipped $command
        return
    }
    uplevel 1 [list unguarded_$command {*}$words]
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate} {
    rename $command unguarded_$command
    proc $command {args} "guarded $command \\$args"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "constraints left out: [llength $skipped] ([lsort -unique $skipped])"

report_checks -from [get_ports $::env(CHECK_PORT)] -path_delay max -format full_clock_expanded -digits 3 \\
    > $::env(CHECK_REPORT)
"""

NUMBER = r"-?\d+(?:\.\d+)?"


def read_setup(path, port, clock):
    """Figures of the one path of a report_checks report, in ps. The setup constraint against the clock
    pin counts from the data's arrival at the port and the capture clock's arrival at the clock port."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if "No paths found" in text or "Startpoint:" not in text:
        raise Unreadable(f"{path}: no path from {port}")
    if text.count("Startpoint:") != 1:
        raise Unreadable(f"{path}: {text.count('Startpoint:')} paths, one expected")
    start = re.search(r"^Startpoint: (\S+)", text, re.M)[1]
    end = re.search(r"^Endpoint: (\S+)", text, re.M)[1]
    kind = re.search(r"^Endpoint: \S+\s+\(([^)]*)\)", text, re.M)
    if start != port:
        raise Unreadable(f"{path}: the path starts at {start}, not {port}")
    launch, _, rest = text.partition("data arrival time")
    capture = rest.split("data required time")[0]

    def time_at(section, name, what):
        match = re.search(rf"({NUMBER})\s+[\^v]\s+{re.escape(name)} \(\w+\)\s*$", section, re.M)
        if not match:
            raise Unreadable(f"{path}: no {what} line")
        return float(match[1])

    def line(section, label):
        match = re.search(rf"^\s*({NUMBER})\s+(?:({NUMBER})\s+)?{label}\s*$", section, re.M)
        if not match:
            raise Unreadable(f"{path}: no '{label.replace(chr(92), '')}' line")
        return (float(match[1]),) + ((float(match[2]),) if match[2] is not None else ())

    figures = {
        "start": start,
        "end": end,
        "end_kind": kind[1] if kind else "",
        "port": time_at(launch, port, "port arrival"),
        "arrival": line(text, "data arrival time")[0],
        "edge": line(capture, rf"clock {re.escape(clock)} \(rise edge\)")[-1],
        "clock": time_at(capture, clock, "clock port arrival"),
        "uncertainty": line(capture, "clock uncertainty")[0] if "clock uncertainty" in capture else 0.0,
        "required": line(text, "data required time")[0],
        "slack": line(text, r"slack \((?:MET|VIOLATED)\)")[0],
    }
    figures["path"] = figures["arrival"] - figures["port"]
    # required = edge + clock port arrival + latency inside - uncertainty - setup
    figures["constraint"] = figures["path"] - (figures["required"] - figures["clock"] - figures["uncertainty"])
    return figures


def run_session(command, script, log, environment, timeout):
    full = f"{command} -log {shlex.quote(str(log))} {shlex.quote(str(script))}"
    try:
        result = subprocess.run(full, shell=True, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{script.name} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise Unreadable(f"{script.name} ended with exit {result.returncode} (log {log}): {tail}")
    return result.stdout


def check_timing(args, report, work):
    for name in ["TECH_LEF", "CELL_LEFS"] + [f"LIBS_{corner}" for corner in CORNERS]:
        if not os.environ.get(name):
            raise Unreadable(f"{name} is not set; run through make")
    handoff = Path(args.handoff)
    macro = read_lef(handoff / f"{args.design}.lef", args.design)
    signals = {pin for pin, use in macro.uses.items() if use not in ("POWER", "GROUND")}
    block_script = work / "block.tcl"
    view_script = work / "view.tcl"
    block_script.write_text(BLOCK_SESSION)
    view_script.write_text(VIEW_SESSION)
    for corner in CORNERS:
        folder = work / corner
        folder.mkdir(parents=True, exist_ok=True)
        try:
            view_lib = handoff / f"{args.design}_{corner}.lib"
            ports = read_liberty_ports(view_lib, args.design)
            compare_pins(ports, signals, corner, report)
            wrapper = folder / "wrapper.v"
            write_wrapper(ports, args.design, f"{args.design}_wrapper", wrapper)
            common = dict(os.environ, CHECK_CORNER=corner, CHECK_PORT=args.port,
                          CHECK_SDC=str(handoff / f"{args.design}.func.sdc"))
            block = dict(common, CHECK_DESIGN=args.design, CHECK_NETLIST=str(handoff / f"{args.design}.v"),
                         CHECK_SPEF=str(handoff / f"{args.design}.spef"),
                         CHECK_MACRO_LEFS=" ".join(args.macro_lef),
                         CHECK_MACRO_LIBS=" ".join(lib.format(corner=corner) for lib in args.macro_lib),
                         CHECK_REPORT=str(folder / "block.rpt"))
            view = dict(common, CHECK_VIEW_LEF=str(handoff / f"{args.design}.lef"), CHECK_VIEW_LIB=str(view_lib),
                        CHECK_WRAPPER=str(wrapper), CHECK_WRAPPER_TOP=f"{args.design}_wrapper",
                        CHECK_REPORT=str(folder / "view.rpt"))
            for path in [block["CHECK_NETLIST"], block["CHECK_SPEF"], common["CHECK_SDC"]] + \
                    block["CHECK_MACRO_LEFS"].split() + block["CHECK_MACRO_LIBS"].split():
                if not Path(path).is_file():
                    raise Unreadable(f"{path} is missing")
            for report_path in (folder / "block.rpt", folder / "view.rpt"):
                report_path.unlink(missing_ok=True)
            run_session(args.command, block_script, folder / "block.log", block, args.timeout)
            output = run_session(args.command, view_script, folder / "view.log", view, args.timeout)
            left_out = re.search(r"constraints left out: (\d+)", output)
            own = read_setup(folder / "block.rpt", args.port, args.clock)
            model = read_setup(folder / "view.rpt", args.port, args.clock)
        except (Unreadable, ValueError) as error:
            report.add(False, f"timing {corner}", str(error))
            continue
        compare_setup(own, model, corner, args.port, report, left_out[1] if left_out else "unknown")


def compare_setup(own, model, corner, port, report, left_out="no"):
    difference = model["constraint"] - own["constraint"]
    reached = model["end"] == "u_block" and all("flip-flop" in figures["end_kind"] for figures in (own, model))
    passed = reached and abs(difference) <= TIMING_TOLERANCE_PS
    report.add(passed, f"timing {corner}",
               f"{port} -> {own['end']}: block setup constraint {own['constraint']:.1f} ps "
               f"(port arrival {own['port']:.1f}, data arrival {own['arrival']:.1f}, required {own['required']:.1f}, "
               f"clock at the port {own['clock'] - own['edge']:.1f} after the edge), view {model['constraint']:.1f} ps "
               f"at {model['end']}, difference {difference:+.1f} ps (tolerance {TIMING_TOLERANCE_PS:.0f} ps), "
               f"slack block {own['slack']:.1f} view {model['slack']:.1f} ps, {left_out} wrapper constraints left out"
               + ("" if reached else "; the path does not end at a register check"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="pv_engine")
    parser.add_argument("--handoff", help="folder of the hand-off views")
    parser.add_argument("--lef", help="abstract (default: DESIGN.lef in the hand-off folder)")
    parser.add_argument("--gds", help="layout (default: DESIGN.gds in the hand-off folder)")
    parser.add_argument("--layers", default=os.environ.get("KIT_LAYERS"), help="KLayout technology file (.lyt)")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--obstruction-top", default="M7")
    parser.add_argument("--abstract-only", action="append", default=[], metavar="PATTERN",
                        help="cells that go without a drawing")
    parser.add_argument("--port", default="lk_in_data[0]")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[], help="{corner} stands for SS, TT or FF")
    parser.add_argument("--command", help="command that runs an OpenROAD script")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--checks", default="layout,timing")
    parser.add_argument("--out", help="folder of the report and the sessions")
    args = parser.parse_args()

    checks = set(args.checks.split(","))
    if not checks or checks - {"layout", "timing"}:
        parser.error("--checks takes layout, timing or both")
    handoff = Path(args.handoff) if args.handoff else None
    lef = args.lef or (handoff and handoff / f"{args.design}.lef")
    gds = args.gds or (handoff and handoff / f"{args.design}.gds")
    report = Report()

    if "layout" in checks:
        try:
            if not (lef and gds and args.layers):
                raise Unreadable("the LEF, the GDS and the layer map must be given")
            check_layout(lef, gds, args.layers, report, args.supply, args.supply_layers, args.obstruction_top,
                         args.abstract_only)
        except (Unreadable, ImportError, ValueError, IndexError) as error:
            report.add(False, "layout", str(error))

    if "timing" in checks:
        if not (handoff and args.command and args.out):
            report.add(False, "timing", "--handoff, --command and --out are needed")
        else:
            work = Path(args.out)
            work.mkdir(parents=True, exist_ok=True)
            check_timing(args, report, work)

    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        (Path(args.out) / "report.txt").write_text(text)
    print(f"handoff_check: {report.failed} of {len(report.lines)} checks failed" if report.failed
          else f"handoff_check: all {len(report.lines)} checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
