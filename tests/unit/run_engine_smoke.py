#!/usr/bin/env python3
"""Smoke test of pv_engine: two inputs configured over the ring, two frames, ten steps against the model."""

import argparse
import os
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import physics  # noqa: E402
from model import pvfloat  # noqa: E402
from model.engine import Engine, global_address, string_word, type_address, INPUT_ENABLES  # noqa: E402

REQUESTS = 10
PACKAGES = ["rtl/pv_arith_pkg.sv", "rtl/pv_lane_pkg.sv", "rtl/pv_feeder_pkg.sv"]


def frame_beats(rng, irradiance, temperature):
    beats = []
    for i in range(320):
        word = 0
        for half in range(2):
            g = physics.frame_float(irradiance * rng.uniform(0.9, 1.0))
            t = physics.frame_float(temperature + rng.uniform(-2.0, 2.0))
            word |= (g | t << 16) << (32 * half)
        beats.append(word)
    return beats


def scenario(seed):
    rng = random.Random(seed)
    engine = Engine()
    engine.wait_ready()
    writes = []

    def write(address, value):
        writes.append((address, value))
        engine.write(address, value)

    for t in (0, 1):
        parameters = physics.type_parameters(physics.MODULE_TYPES[t])
        for field, value in parameters.items():
            write(type_address(t, field), pvfloat.from_float(value))
    for k in range(4):
        write(0x080 + k, string_word(1, 0))
        write(0x080 + 20 + k, string_word(k != 2, 1))
    write(INPUT_ENABLES, 0x21)
    for name, value in (("imax", physics.IMAX), ("dimax", physics.DIMAX), ("gceil", physics.GCEIL),
                        ("wstep", physics.WSTEP), ("tdef", physics.TDEF), ("tmin", physics.TMIN),
                        ("tmax", physics.TMAX), ("tref", physics.TREF)):
        write(global_address(name), pvfloat.from_float(value))
    engine.idle(1100)
    if engine.commit() != 1:
        raise RuntimeError("the model refused the commit")
    engine.wait_ready()

    frames = [frame_beats(rng, 850.0, 310.0), frame_beats(rng, 950.0, 315.0)]
    voltages, expected = [], []
    for r in range(REQUESTS):
        if r < 2:
            engine.frame(frames[r])
        vin = [pvfloat.from_float(rng.uniform(450.0, 700.0)) for _ in range(8)]
        voltages += vin
        expected += engine.request(vin)
        engine.take_result()
    return writes, frames, voltages, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit; the run must fail")
    parser.add_argument("--build", default=str(ROOT / "build" / "top" / "engine"))
    args = parser.parse_args()

    writes, frames, voltages, expected = scenario(args.seed)
    if args.corrupt:
        expected[16 * 4 + 1] ^= 1
    vectors = Path(args.build) / "vectors"
    vectors.mkdir(parents=True, exist_ok=True)
    (vectors / "writes.hex").write_text("".join(f"{a:04x}{d:08x}\n" for a, d in writes) + "f" * 12 + "\n")
    (vectors / "frames.hex").write_text("".join(f"{b:016x}\n" for f in frames for b in f) + "f" * 16 + "\n")
    (vectors / "vin.hex").write_text("".join(f"{v:06x}\n" for v in voltages) + "ffffff\n")
    (vectors / "expect.hex").write_text("".join(f"{v:06x}\n" for v in expected) + "ffffff\n")

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    cell_model = platform / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sources = [ROOT / p for p in PACKAGES]
    sources += [p for p in sorted((ROOT / "rtl").glob("*.sv")) if str(p.relative_to(ROOT)) not in PACKAGES]
    sources += sorted((ROOT / "models").glob("*.sv"))
    sources += [cell_model, ROOT / "tests" / "unit" / "pv_engine_smoke_tb.sv"]
    missing = [str(p) for p in sources if not p.exists()]
    if missing or not (ROOT / "rtl" / "pv_engine.sv").exists():
        print("missing sources: " + " ".join(missing or ["rtl/pv_engine.sv"]))
        return 1

    build = Path(args.build)
    verilate = shlex.split(os.environ.get("SIM_VERILATE", "verilator"))
    command = verilate + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "8",
        "--top-module", "pv_engine_smoke_tb",
        "--Mdir", str(build / "obj"), "-o", "pv_engine_smoke_tb",
    ] + [str(p) for p in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return 1

    run = subprocess.run([str(build / "obj" / "pv_engine_smoke_tb"), f"+vectors={vectors}"],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    lines = [line for line in run.stdout.splitlines() if line and not line.startswith("- ")]
    if run.returncode != 0 or not lines or lines[-1] != "PASS":
        print("engine smoke test FAILED")
        return 1
    print("engine smoke test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
