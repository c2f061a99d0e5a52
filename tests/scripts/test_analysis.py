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
    if args.def_file:
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "moved_pin.def")
            moved_pin(args.def_file, "lk_in_valid", bad)
            results.append(expect("check_floorplan fails a link pin on the south edge",
                                  ["scripts/check_floorplan.py", "pv_engine", bad, "--lef"] + lefs,
                                  1, "pin lk_in_valid lies on the south edge, wanted north"))
    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
