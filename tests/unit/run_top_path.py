#!/usr/bin/env python3
"""Smoke test of the top-level data path with stand-in tiles."""

import argparse
import os
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import pvfloat  # noqa: E402

STEPS = 8
ACTIVE = [0xFF, 0x24, 0x00, 0xFF, 0x81, 0xFF, 0x5A, 0xFF]

SOURCES = [
    "rtl/pv_arith_pkg.sv",
    "rtl/pv_fadd.sv",
    "rtl/pv_link.sv",
    "rtl/pv_bcast.sv",
    "rtl/pv_result_band.sv",
    "rtl/pv_norton.sv",
    "rtl/pv_frame_store.sv",
    "rtl/pv_sram_frame.sv",
    "rtl/pv_clock_gate.sv",
    "models/fakeram_256x64.sv",
    "tests/unit/pv_tile_standin.sv",
    "tests/unit/pv_top_path_tb.sv",
]


def string_value(rng, scale):
    pick = rng.random()
    if pick < 0.1:
        return 0
    if pick < 0.15:
        return pvfloat.from_float(-rng.uniform(0.0, scale))
    if pick < 0.2:
        return pvfloat.from_float(rng.uniform(0.0, scale) * 2.0 ** rng.randint(-20, 20))
    return pvfloat.from_float(rng.uniform(0.0, scale))


def norton(values):
    total = pvfloat.F24_ZERO
    for value in values:
        total = pvfloat.fadd(total, value)
    return total


def write_vectors(folder, seed, corrupt):
    rng = random.Random(seed)
    active, vin, current, conductance, expect = [], [], [], [], []
    for step in range(STEPS):
        active.append(ACTIVE[step])
        for tile in range(8):
            vin.append(pvfloat.from_float(rng.uniform(-5.0, 800.0)))
        for tile in range(8):
            currents = [string_value(rng, 10.0) for _ in range(4)]
            conductances = [string_value(rng, 2.0) for _ in range(4)]
            current += currents
            conductance += conductances
            if ACTIVE[step] >> tile & 1:
                expect += [norton(currents), norton(conductances)]
            else:
                expect += [pvfloat.F24_ZERO, pvfloat.F24_ZERO]
    if corrupt:
        expect[16 * 3 + 5] ^= 1
    folder.mkdir(parents=True, exist_ok=True)
    for name, values, digits in (
        ("active", active, 2),
        ("vin", vin, 6),
        ("current", current, 6),
        ("conductance", conductance, 6),
        ("expect", expect, 6),
    ):
        (folder / f"{name}.hex").write_text("".join(f"{v:0{digits}x}\n" for v in values) + "f" * digits + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit; the run must fail")
    parser.add_argument("--build", default=str(ROOT / "build" / "top" / "path"))
    args = parser.parse_args()

    build = Path(args.build)
    write_vectors(build / "vectors", args.seed, args.corrupt)

    # the clock gate wrapper instantiates the kit's cell, so its model comes from the kit
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    cell_model = platform / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    missing = [s for s in SOURCES if not (ROOT / s).exists()]
    if not cell_model.exists():
        missing.append(str(cell_model))
    if missing:
        print("missing sources: " + " ".join(missing))
        return 1

    verilate = shlex.split(os.environ.get("SIM_VERILATE", "verilator"))
    command = verilate + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "pv_top_path_tb",
        "--Mdir", str(build / "obj"), "-o", "pv_top_path_tb",
    ] + [str(ROOT / s) for s in SOURCES] + [str(cell_model)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return 1

    run = subprocess.run([str(build / "obj" / "pv_top_path_tb"), f"+vectors={build / 'vectors'}"],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    lines = [line for line in run.stdout.splitlines() if line and not line.startswith("- ")]
    if run.returncode != 0 or not lines or lines[-1] != "PASS":
        print("top path smoke test FAILED")
        return 1
    print("top path smoke test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
