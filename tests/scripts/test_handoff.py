#!/usr/bin/env python3
"""The hand-off check must pass a matching LEF, GDS and view and fail each broken one, and the GDS merge
must define every cell once."""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases"
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "flow/lib"))

import handoff_check as check  # noqa: E402
import merge_gds  # noqa: E402

LAYERS = os.environ.get("KIT_LAYERS") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyt")

# pins of the good layout: name, layer, rectangle in um; labels sit at the centre
PINS = [
    ("a_in[0]", "M5", (4.104, 9.916, 4.128, 10.0)),
    ("clk", "M5", (10.104, 9.916, 10.128, 10.0)),
    ("b_out", "M4", (0.0, 5.004, 0.084, 5.028)),
    ("VDD", "M8", (1.0, 2.0, 19.0, 3.6)),
    ("VDD", "M9", (2.0, 1.0, 3.6, 9.0)),
    ("VSS", "M8", (1.0, 6.0, 19.0, 7.6)),
    ("VSS", "M9", (12.0, 1.0, 13.6, 9.0)),
]


def write_gds(path, pins=PINS, outline=(0.0, 0.0, 20.0, 10.0), labels=(), empty_cell="fakeram_stub",
              leaves=("INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R")):
    import klayout.db as kdb

    layers = check.read_layer_map(LAYERS)
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("handoff_block")

    def layer(name):
        return layout.layer(*layers[name])

    def box(corners):
        return kdb.DBox(*corners)

    top.shapes(layer("DIEAREA")).insert(box(outline))
    top.shapes(layer("M1")).insert(box((1.0, 1.0, 19.0, 9.0)))
    for name, metal, corners in pins:
        top.shapes(layer(f"{metal}.PIN")).insert(box(corners))
        centre = box(corners).center()
        top.shapes(layer(f"{metal}.LABEL")).insert(kdb.DText(name, kdb.DTrans(centre.x, centre.y)))
    for name, metal, point in labels:
        top.shapes(layer(f"{metal}.LABEL")).insert(kdb.DText(name, kdb.DTrans(*point)))
    memory = layout.create_cell(empty_cell)
    top.insert(kdb.DCellInstArray(memory.cell_index(), kdb.DTrans(5.0, 5.0)))
    for number, name in enumerate(leaves):
        leaf = layout.cell(name) or layout.create_cell(name)
        if leaf.is_empty():
            leaf.shapes(layer("M1")).insert(box((0.0, 0.0, 0.216, 0.27)))
        top.insert(kdb.DCellInstArray(leaf.cell_index(), kdb.DTrans(2.0 + number, 2.0)))
    layout.write(str(path))


def moved(pins, name, dx, dy):
    return [(pin, metal, (c[0] + dx, c[1] + dy, c[2] + dx, c[3] + dy) if pin == name else c)
            for pin, metal, c in pins]


def layout_lines(lef, gds):
    report = check.Report()
    try:
        check.check_layout(lef, gds, LAYERS, report, abstract_only=["fakeram_*"])
    except check.Unreadable as error:
        report.add(False, "layout", str(error))
    return report


def expect(name, report, failing):
    """failing: the check that must fail, or None for a clean pass."""
    failed = [line.split(":")[0][6:] for line in report.lines if line.startswith("FAIL")]
    ok = failed == [failing] if failing else not failed
    print("%s  %s (%s)" % ("pass" if ok else "FAIL", name, ", ".join(failed) or "all checks pass"))
    if not ok:
        print("\n".join(report.lines))
    return ok


def layout_cases(folder):
    lef = CASES / "handoff_block.lef"
    results = []

    good = folder / "good.gds"
    write_gds(good)
    results.append(expect("matching LEF and GDS", layout_lines(lef, good), None))

    cases = [
        ("pin moved along the edge", dict(pins=moved(PINS, "a_in[0]", 2.0, 0.0)), "signal pins"),
        ("pin missing from the GDS", dict(pins=[pin for pin in PINS if pin[0] != "b_out"]), "signal pins"),
        ("two pins swapped", dict(pins=[({"a_in[0]": "clk", "clk": "a_in[0]"}.get(n, n), m, c) for n, m, c in PINS]),
         "signal pins"),
        ("pin on the wrong layer", dict(pins=[(n, "M4" if n == "clk" else m, c) for n, m, c in PINS]), "signal pins"),
        ("outline 0.5 um wider", dict(outline=(0.0, 0.0, 20.5, 10.0)), "outline"),
        ("ground missing on M9", dict(pins=[pin for pin in PINS if pin[:2] != ("VSS", "M9")]), "supply VSS"),
        ("label without a LEF pin", dict(labels=[("spare", "M5", (15.0, 9.95))]), "gds labels"),
        ("undrawn cell not abstract-only", dict(empty_cell="pv_stub"), "cells without drawing"),
        ("kit cell copied as $1", dict(leaves=("INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R$1")), "cells defined once"),
        ("one drawing under two names", dict(leaves=("INVx1_ASAP7_75t_R", "INVx1_spare")), "cells defined once"),
    ]
    for name, options, failing in cases:
        gds = folder / (name.replace(" ", "_") + ".gds")
        write_gds(gds, **options)
        results.append(expect(name, layout_lines(lef, gds), failing))

    # Two structures of one name. The names are patched in the stream, as KLayout writes no such file.
    twice = folder / "defined_twice.gds"
    write_gds(twice, leaves=("INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_Q"))
    twice.write_bytes(twice.read_bytes().replace(b"INVx1_ASAP7_75t_Q", b"INVx1_ASAP7_75t_R"))
    results.append(expect("cell defined twice in the stream", layout_lines(lef, twice), "layout"))

    low = folder / "low_obstruction.lef"
    low.write_text(lef.read_text().replace("    LAYER M7 ;\n     RECT  0 0 20 10 ;\n", ""))
    results.append(expect("obstructions stop at M6", layout_lines(low, good), "obstructions"))

    # the command line, once each way
    for name, gds, code in (("command line, good", good, 0),
                            ("command line, moved pin", folder / "pin_moved_along_the_edge.gds", 1)):
        result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff_check.py"), "--design", "handoff_block",
                                 "--lef", str(lef), "--gds", str(gds), "--layers", LAYERS, "--checks", "layout",
                                 "--abstract-only", "fakeram_*"], capture_output=True, text=True)
        ok = result.returncode == code
        print("%s  %s (exit %d)" % ("pass" if ok else "FAIL", name, result.returncode))
        if not ok:
            print(result.stdout + result.stderr)
        results.append(ok)
    return results


def merge_cases(folder):
    """A block's copy of a kit cell must resolve to the kit's cell, and a differing copy must stop the merge.
    A via of the block that differs from the top's via of that name is kept under the block's name."""
    import klayout.db as kdb

    def library(path, cells):
        layout = kdb.Layout()
        layout.dbu = 0.00025
        for name, corners, children in cells:
            cell = layout.cell(name) or layout.create_cell(name)
            cell.shapes(layout.layer(19, 0)).insert(kdb.DBox(*corners))
            for child in children:
                cell.insert(kdb.DCellInstArray(layout.cell(child).cell_index(), kdb.DTrans(1.0, 1.0)))
        layout.write(str(path))

    def merged(block, block_first=False):
        layout = kdb.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("handoff_block")
        for name in ("INVx1_ASAP7_75t_R", "pv_stub"):
            top.insert(kdb.DCellInstArray(layout.create_cell(name).cell_index(), kdb.DTrans()))
        via = layout.create_cell("VIA_VIA12")
        via.shapes(layout.layer(19, 0)).insert(kdb.DBox(0.0, 0.0, 0.2, 0.2))
        top.insert(kdb.DCellInstArray(via.cell_index(), kdb.DTrans()))
        origins = {"VIA_VIA12": "handoff_block.def"}
        for path in (block, kit) if block_first else (kit, block):
            merge_gds.merge_library(layout, str(path), origins, "handoff_block.def")
        return sorted(cell.name for cell in layout.each_cell())

    results = []
    inverter = ("INVx1_ASAP7_75t_R", (0.0, 0.0, 0.216, 0.27), ())
    kit = folder / "kit.gds"
    library(kit, [inverter])

    block = folder / "block.gds"
    library(block, [inverter, ("VIA_VIA12", (0.0, 0.0, 0.1, 0.2), ()),
                    ("pv_stub", (0.0, 0.0, 4.0, 4.0), ("INVx1_ASAP7_75t_R", "VIA_VIA12"))])
    try:
        names = merged(block)
    except merge_gds.Conflict as error:
        names = [str(error)]
    ok = names == ["INVx1_ASAP7_75t_R", "VIA_VIA12", "handoff_block", "pv_stub", "pv_stub_VIA_VIA12"]
    print("%s  merge: the block's copy of a kit cell resolves to the kit's, its own via keeps its own name (%s)"
          % ("pass" if ok else "FAIL", ", ".join(names)))
    results.append(ok)

    altered = folder / "block_altered.gds"
    library(altered, [("INVx1_ASAP7_75t_R", (0.0, 0.0, 0.216, 0.3), ()),
                      ("pv_stub", (0.0, 0.0, 4.0, 4.0), ("INVx1_ASAP7_75t_R",))])
    for block_first in (False, True):
        try:
            names = merged(altered, block_first)
            ok = False
        except merge_gds.Conflict as error:
            names = [str(error)]
            ok = True
        print("%s  merge: a differing copy of a kit cell stops the merge, %s first (%s)"
              % ("pass" if ok else "FAIL", "block" if block_first else "kit", ", ".join(names)))
        results.append(ok)
    return results


def timing_cases(folder):
    results = []
    own = check.read_setup(CASES / "handoff_block.rpt", "a_in[0]", "clk")
    model = check.read_setup(CASES / "handoff_view.rpt", "a_in[0]", "clk")
    figures_ok = abs(own["constraint"] - 42.5) < 1e-6 and abs(model["constraint"] - 44.0) < 1e-6
    print("%s  setup constraints read as 42.5 and 44.0 ps" % ("pass" if figures_ok else "FAIL"))
    results.append(figures_ok)

    report = check.Report()
    check.compare_setup(own, model, "SS", "a_in[0]", report)
    results.append(expect("view within tolerance", report, None))

    # the view's setup 20 ps larger
    slow = folder / "view_slow.rpt"
    slow.write_text((CASES / "handoff_view.rpt").read_text().replace("766.300", "746.300"))
    report = check.Report()
    check.compare_setup(own, check.read_setup(slow, "a_in[0]", "clk"), "SS", "a_in[0]", report)
    results.append(expect("view 20 ps off", report, "timing SS"))

    # a path that ends at an output port
    port = folder / "block_to_port.rpt"
    port.write_text((CASES / "handoff_block.rpt").read_text().replace(
        "(rising edge-triggered flip-flop clocked by clk)", "(output port clocked by clk)"))
    report = check.Report()
    check.compare_setup(check.read_setup(port, "a_in[0]", "clk"), model, "SS", "a_in[0]", report)
    results.append(expect("path ends at a port", report, "timing SS"))

    # reports that can't be read
    for name, text in (("no path", "No paths found.\n"),
                       ("no required time", (CASES / "handoff_view.rpt").read_text().replace("data required time", "")),
                       ("another start", (CASES / "handoff_view.rpt").read_text().replace("a_in[0]", "b_in"))):
        path = folder / "unreadable.rpt"
        path.write_text(text)
        try:
            check.read_setup(path, "a_in[0]", "clk")
            ok = False
        except check.Unreadable:
            ok = True
        print("%s  unreadable report: %s" % ("pass" if ok else "FAIL", name))
        results.append(ok)

    # view pins against the abstract
    ports = check.read_liberty_ports(CASES / "handoff_block.lib", "handoff_block")
    macro = check.read_lef(CASES / "handoff_block.lef")
    signals = {pin for pin, use in macro.uses.items() if use not in ("POWER", "GROUND")}
    report = check.Report()
    check.compare_pins(ports, signals, "SS", report)
    results.append(expect("view pins match the LEF", report, None))
    report = check.Report()
    check.compare_pins([port for port in ports if port[0] != "b_out"], signals, "SS", report)
    results.append(expect("view lacks a pin", report, "view pins SS"))

    wrapper = folder / "wrapper.v"
    check.write_wrapper(ports, "handoff_block", "handoff_block_wrapper", wrapper)
    ok = "input [0:0] a_in;" in wrapper.read_text() and ".b_out(b_out)" in wrapper.read_text()
    print("%s  wrapper ports from the view" % ("pass" if ok else "FAIL"))
    results.append(ok)
    return results


def main():
    if not os.path.isfile(LAYERS):
        print(f"FAIL  no layer map at {LAYERS}")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        results = layout_cases(Path(folder)) + merge_cases(Path(folder)) + timing_cases(Path(folder))
    failed = results.count(False)
    print(f"test_handoff: {failed} of {len(results)} failed" if failed else f"test_handoff: all {len(results)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
