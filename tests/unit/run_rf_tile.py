#!/usr/bin/env python3
"""Unit test of the register-file wrapper pv_rf_tile: read data and the macro's clock pins.

The specification's memory section asks that the wrapper gate the macro's clock pins from the
registered access enables, so that an idle memory draws no clock power. The bench counts the rising
edges at the macro's read and write clock pins in every cycle and accepts one only in the cycle
after a request was taken, or while reset forces the gates open. It also compares every read with
the words written. The bench is built with $SIM_VERILATE (Verilator when unset) and must end with
the line PASS; a missing source or a build failure fails the run.
"""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = "pv_rf_tile_tb"

# the clock gate wrapper instantiates the kit's cell, whose model comes from the kit; an empty
# FLOW_HOME leaves PLATFORM_DIR pointing nowhere, so the usual places are tried in turn
KIT_MODEL = Path("verilog") / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PLATFORMS = [Path(os.environ[name]) / tail for name, tail in (("PLATFORM_DIR", ""), ("FLOW_HOME", "platforms/asap7"))
             if os.environ.get(name)] + [Path("/opt/orfs/flow/platforms/asap7")]
KIT_CELLS = next((platform / KIT_MODEL for platform in PLATFORMS if (platform / KIT_MODEL).is_file()),
                 PLATFORMS[0] / KIT_MODEL)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL under test")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit" / "rf_tile")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="change one expected word, which must then fail")
    args = parser.parse_args()

    sources = [args.rtl / "pv_rf_tile.sv", args.rtl / "pv_clock_gate.sv", ROOT / "models" / "fakeregfile_128x64.sv",
               KIT_CELLS, ROOT / "tests" / "unit" / (TOP + ".sv")]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print("FAIL: missing sources: %s" % " ".join(missing))
        return 1

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    verilate = shlex.split(os.environ.get("SIM_VERILATE", "verilator"))
    command = verilate + [
        "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", TOP, "--Mdir", str(build / "obj"), "-o", TOP, "--build-jobs", "2",
    ] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL: build, see %s" % (build / "build.log"))
        return 1

    plusargs = ["+seed=%d" % args.seed, "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
    if args.corrupt:
        plusargs.append("+corrupt")
    run = subprocess.run([str(build / "obj" / TOP)] + plusargs, capture_output=True, text=True)
    (build / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    for line in lines[-12:]:
        print("  " + line)
    passed = run.returncode == 0 and bool(lines) and lines[-1] == "PASS"
    print("pv_rf_tile: %s" % ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
