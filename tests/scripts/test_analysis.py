#!/usr/bin/env python3
"""The analysis scripts must pass a good input and fail a bad one."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(name, arguments, code, text):
    got, output = run(arguments)
    ok = got == code and text in output
    print("%s  %s (exit %d)" % ("pass" if ok else "FAIL", name, got))
    if not ok:
        print(output[-2000:])
    return ok


def moved_pin(def_path, pin, out_path):
    """A copy of the DEF with one pin placed on the opposite edge."""
    with open(def_path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    top = int(die.group(4))
    pattern = re.compile(r"(- %s \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)" % re.escape(pin), re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit("no placed pin %s in %s" % (pin, def_path))
    y = int(match.group(3))
    flipped = "S" if match.group(5) == "N" else "N"
    replacement = "%s%s %d%s%s" % (match.group(1), match.group(2), top - y, match.group(4), flipped)
    with open(out_path, "w") as handle:
        handle.write(text[:match.start()] + replacement + text[match.end():])


def moved_component(def_path, name, x, out_path):
    """A copy of the DEF with one component moved to another x, its y kept."""
    with open(def_path) as handle:
        text = handle.read()
    pattern = re.compile(r"(- %s \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))" % re.escape(name))
    match = pattern.search(text)
    if match is None:
        raise SystemExit("no placed component %s in %s" % (name, def_path))
    with open(out_path, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + str(x) + match.group(3) + text[match.end():])


def blocked_band(folder):
    """A placed tile whose empty upper rows are blocked, with a macro and its keep-out in one corner.
    Over the unblocked rows the cells stand at 68%, over the core outside the keep-out at 19.5%."""
    site, row_height, rows, sites = 54, 270, 80, 400
    open_rows = 32
    margin = 1080
    top = margin + rows * row_height
    right = margin + sites * site
    macro_size = 4320
    halo = 2160
    keep_out = (margin, margin, margin + 2 * halo + macro_size, margin + 2 * halo + macro_size)
    lef_path = os.path.join(folder, "test_block.lef")
    with open(lef_path, "w") as handle:
        handle.write("VERSION 5.8 ;\nMACRO test_block\n  CLASS BLOCK ;\n  SIZE %.3f BY %.3f ;\nEND test_block\n"
                     "END LIBRARY\n" % (macro_size / 1000, macro_size / 1000))

    # taps and flops in the open rows, a decap in most of them
    components = ["- u_block test_block + FIXED ( %d %d ) N ;" % (margin + halo, margin + halo)]
    for row in range(open_rows):
        y = margin + row * row_height
        orient = "FS" if row % 2 == 0 else "N"
        x = keep_out[2]
        cells = [("TAPCELL_ASAP7_75t_R", 2)] + [("DFFHQNx1_ASAP7_75t_R", 20)] * 8 + [("TAPCELL_ASAP7_75t_R", 2)]
        if row < 20:
            cells.append(("DECAPx10_ASAP7_75t_R", 22))
        for index, (master, width) in enumerate(cells):
            components.append("- r%d_c%d %s + PLACED ( %d %d ) %s ;" % (row, index, master, x, y, orient))
            x += width * site

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pv_tile ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % (right + margin, top + margin)]
    for row in range(rows):
        lines.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;"
                     % (row, margin, margin + row * row_height, "FS" if row % 2 == 0 else "N", sites, site))
    lines.append("COMPONENTS %d ;" % len(components))
    lines += components
    lines.append("END COMPONENTS")
    lines.append("BLOCKAGES 2 ;")
    lines.append("- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % keep_out)
    lines.append("- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % (margin, margin + open_rows * row_height, right, top))
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    def_path = os.path.join(folder, "blocked_band.def")
    with open(def_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return def_path, lef_path


def flow_gate_cases(folder):
    """A level whose last stage misses setup: the gate fails it, a sign-off row for the setup item opens it, and
    the same row over a stage that meets setup is stale."""
    reports = os.path.join(folder, "level", "reports")
    os.makedirs(reports)
    with open(os.path.join(reports, "6_final.checks.rpt"), "w") as handle:
        for name in ("unconstrained_endpoints", "unclocked_registers", "unmatched_constraints", "placement_faults",
                     "macro_faults", "unconnected_supply_pins", "route_violations"):
            handle.write("%s 0\n" % name)
    summary = os.path.join(reports, "6_final.summary.rpt")
    pending = os.path.join(folder, "pending")
    arguments = ["scripts/flow_gate.py", "level", "--dir", os.path.join(folder, "level"), "--pending", pending]
    row = "level:slack:setup/func/SS three link inputs miss setup\n"
    results = []
    for name, wns, rows, code, text in (
            ("flow_gate fails a missed setup", -12.5, "", 1, "FAIL  level.flow.setup"),
            ("flow_gate opens a missed setup under a sign-off row", -12.5, row, 0, "OPEN  level.flow.setup"),
            ("flow_gate fails a sign-off row over a met setup", 3.0, row, 1, "nothing fails under the pending row")):
        with open(summary, "w") as handle:
            handle.write("wns_ps %.1f\ntns_ps 0\nhold_ps 2.0\n" % wns)
        with open(pending, "w") as handle:
            handle.write(rows)
        results.append(expect(name, arguments, code, text))
    return results


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    names = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    paths = [os.path.join(platform, "lef", name) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise SystemExit("no kit LEF at %s" % missing[0])
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="a placed DEF of the top, for the floorplan check")
    parser.add_argument("--lef", nargs="+", help="default: the kit's technology and cell LEFs")
    args = parser.parse_args()
    lefs = args.lef or kit_lefs()
    results = [
        expect("cg_share fails a half-gated netlist",
               ["scripts/cg_share.py", "tests/cases/cg_half_gated.v", "--lef"] + lefs, 1, "50.0% of 2 flops"),
        expect("slvt_share fails an SLVT-heavy netlist",
               ["scripts/slvt_share.py", "tests/cases/slvt_heavy.v"], 1, "SLVT 50.0% of 4 cells"),
        expect("slvt_share cannot read a missing file",
               ["scripts/slvt_share.py", "tests/cases/missing.v"], 2, "error"),
    ]
    with tempfile.TemporaryDirectory() as folder:
        blocked, block_lef = blocked_band(folder)
        pending = os.path.join(folder, "pending")
        open(pending, "w").close()
        arguments = ["scripts/check_floorplan.py", "pv_tile", blocked, "--pending", pending,
                     "--lef"] + lefs + [block_lef]
        results.append(expect("check_floorplan fails a low utilization behind placement blockages", arguments,
                              1, "MISS  utilization 19.5% (77 um2 of cells over 392 um2"))
    with tempfile.TemporaryDirectory() as folder:
        results += flow_gate_cases(folder)
    if args.def_file:
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "moved_pin.def")
            moved_pin(args.def_file, "lk_in_valid", bad)
            # an empty pending list, so that an open row of the level cannot pass the moved pin
            pending = os.path.join(folder, "pending")
            open(pending, "w").close()
            results.append(expect("check_floorplan fails a link pin on the south edge",
                                  ["scripts/check_floorplan.py", "pv_engine", bad, "--pending", pending, "--lef"]
                                  + lefs, 1, "pin lk_in_valid lies on the south edge, wanted north"))
            outside = os.path.join(folder, "memory_outside.def")
            moved_component(args.def_file, "u_frame_store.g_memory\\[0\\].u_sram.u_macro", 2000, outside)
            results.append(expect("check_floorplan fails a frame memory outside the hub",
                                  ["scripts/check_floorplan.py", "pv_engine", outside, "--pending", pending, "--lef"]
                                  + lefs, 1, "holds 7 of 8 fakeram_256x64"))
    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
