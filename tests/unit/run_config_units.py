#!/usr/bin/env python3
"""Unit tests of the configuration side: the ring node, the link, the transfer between the clocks, and the feeder.

The feeder bench checks every operating-point word against the model's feeder (model/engine.py on
model/pvfloat.py). Each bench is built with $SIM_VERILATE (Verilator when unset) under build/cfg/
and must end with the line PASS; a build failure, a missing source or a missing verdict fails the run.
"""

import argparse
import os
import random
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import pvfloat as pf  # noqa: E402
from model.engine import Feeder  # noqa: E402

BUILD = ROOT / "build" / "cfg"

ARITH = [
    "rtl/pv_arith_pkg.sv",
    "rtl/pv_delay.sv",
    "rtl/pv_fadd.sv",
    "rtl/pv_fmul.sv",
    "rtl/pv_recip.sv",
    "rtl/pv_recip_table.sv",
    "rtl/pv_frame_to_f24.sv",
    "rtl/pv_f24_to_op.sv",
]

# the clock gate wrapper instantiates the kit's cell, whose model comes from the kit
PLATFORM = Path(os.environ.get("PLATFORM_DIR",
                               Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
KIT_CELLS = PLATFORM / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
GATE = ["rtl/pv_clock_gate.sv", KIT_CELLS]

BENCHES = {
    "ring": ("pv_ring_tb", ["rtl/pv_sync.sv", "rtl/pv_ring.sv"] + GATE),
    "feeder": ("pv_feeder_tb", ARITH + ["rtl/pv_feeder_pkg.sv", "rtl/pv_band_bus.sv", "rtl/pv_feeder.sv"]),
    "link": ("pv_link_tb", ["rtl/pv_link.sv"]),
    "transfer": ("pv_transfer_tb", ARITH + [
        "rtl/pv_feeder_pkg.sv", "rtl/pv_sync.sv", "rtl/pv_ring.sv", "rtl/pv_band_bus.sv",
        "rtl/pv_cfg.sv", "rtl/pv_feeder.sv", "rtl/pv_link.sv",
    ] + GATE),
}

# units that must lint clean on their own, with the files they need
LINT_WAIVER = "tests/unit/config_lint.vlt"
LINT = {
    "pv_sync": ["rtl/pv_sync.sv"],
    "pv_band_bus": ["rtl/pv_band_bus.sv"],
    "pv_ring": ["rtl/pv_sync.sv", "rtl/pv_ring.sv"] + GATE,
    "pv_link": ["rtl/pv_link.sv"],
    "pv_cfg": [LINT_WAIVER] + ARITH + ["rtl/pv_feeder_pkg.sv", "rtl/pv_sync.sv", "rtl/pv_band_bus.sv",
                                       "rtl/pv_cfg.sv"],
    "pv_feeder": [LINT_WAIVER] + ARITH + ["rtl/pv_feeder_pkg.sv", "rtl/pv_band_bus.sv", "rtl/pv_feeder.sv"],
}

REFRESHES = 64
MODULES = 80


# feeder vectors

def frame_float(rng, low, high):
    """A frame float near a value drawn from [low, high), or now and then any 16-bit word."""
    if rng.random() < 0.1:
        return rng.getrandbits(16)
    value = rng.uniform(low, high)
    if value <= 0.0:
        return 0
    exponent = 0
    while value * 2.0 ** (8 - exponent) >= 4096.0 and exponent < 15:
        exponent += 1
    mantissa = min(4095, int(value * 2.0 ** (8 - exponent)))
    return (exponent << 12) | mantissa


def module_word(rng):
    word = 0
    for half in range(2):
        g = frame_float(rng, -50.0, 1400.0)
        t = frame_float(rng, 240.0, 360.0)
        word |= (g | (t << 16)) << (32 * half)
    return word


def parameter(rng, value, spread):
    pick = rng.random()
    if pick < 0.03:
        return pf.F24_ZERO
    if pick < 0.06:
        return pf.from_float(-value)
    return pf.from_float(value * (1.0 + rng.uniform(-spread, spread)))


def type_table(rng):
    table = []
    for _ in range(8):
        table.append({
            "p0": parameter(rng, 6.0e-3, 0.5),
            "p1": parameter(rng, 3.0e-6, 0.5),
            "kb": parameter(rng, 2.2e4, 0.3),
            "c0": parameter(rng, -32.0, 0.3),
            "c1": parameter(rng, 0.11, 0.3),
        })
    return table


def temperatures(rng):
    values = [parameter(rng, 298.15, 0.05), parameter(rng, 233.0, 0.05), parameter(rng, 358.0, 0.05),
              parameter(rng, 298.15, 0.05)]
    return dict(zip(("tdef", "tmin", "tmax", "tref"), values))


class Settings:
    def __init__(self, temps):
        for name, value in temps.items():
            setattr(self, name, value)


def weight(rng):
    pick = rng.random()
    if pick < 0.1:
        return pf.F24_ZERO
    if pick < 0.2:
        return pf.F24_ONE
    return pf.from_float(rng.uniform(0.0, 1.0))


def frame_module(word, index):
    part = word >> (32 * (index % 2))
    return pf.frame_to_f24(part & 0xFFFF), pf.frame_to_f24((part >> 16) & 0xFFFF)


def write_feeder_vectors(folder, seed, corrupt):
    rng = random.Random(seed)
    frames = [[[module_word(rng) for _ in range(40)] for _ in range(2)] for _ in range(8)]
    tables = [type_table(rng), type_table(rng)]
    temps = [temperatures(rng), temperatures(rng)]
    feeder = Feeder()

    schedule = []
    expected = []
    r = 0
    while r < REFRESHES:
        # a sweep of back-to-back refreshes from the next tables, or single ones with gaps
        two = rng.random() < 0.8
        w = weight(rng)
        if rng.random() < 0.4:
            group = [(u, 1) for u in range(8)]
        else:
            group = [(rng.randrange(8), rng.getrandbits(1)) for _ in range(rng.randint(1, 3))]
        for position, (u, use_next) in enumerate(group):
            if r == REFRESHES:
                break
            types = [rng.randrange(8) for _ in range(4)]
            back_to_back = position > 0 and len(group) == 8
            gap = 0 if back_to_back else rng.randint(MODULES + 1, 200)
            packed_types = sum(t << (3 * k) for k, t in enumerate(types))
            schedule.append((gap << 48) | (w << 24) | (int(two) << 23) | (use_next << 22) | (u << 19) | packed_types)
            settings = Settings(temps[use_next])
            for m in range(MODULES):
                parameters = tables[use_next][types[m // 20]]
                if two:
                    ga, ta = frame_module(frames[u][0][m // 2], m)
                    gb, tb = frame_module(frames[u][1][m // 2], m)
                    g, t = feeder.interpolate(settings, w, ga, ta, gb, tb)
                else:
                    g, t = pf.F24_ZERO, settings.tdef
                word = feeder.word(*feeder.terms(settings, parameters, g, t))
                expected.append((u << 72) | (m << 64) | word)
            r += 1

    if corrupt:
        expected[MODULES * 5 + 17] ^= 1 << 30

    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    for u in range(8):
        for slot in range(2):
            lines += ["%016x" % word for word in frames[u][slot]]
    (folder / "frames.hex").write_text("\n".join(lines) + "\n")
    names = ("p0", "p1", "kb", "c0", "c1")
    words = []
    for table in tables:
        for entry in table:
            words += [entry[name] for name in names]
    for temp in temps:
        words += [temp[name] for name in ("tdef", "tmin", "tmax", "tref")]
    (folder / "tables.hex").write_text("".join("%06x\n" % word for word in words))
    (folder / "schedule.hex").write_text("".join("%016x\n" % word for word in schedule))
    (folder / "expect.hex").write_text("".join("%019x\n" % word for word in expected))


# build and run

def verilate_command():
    return shlex.split(os.environ.get("SIM_VERILATE", "verilator"))


def lint(name, files):
    missing = [str(f) for f in files if not (ROOT / f).exists()]
    if missing:
        print("lint %-12s FAILED: missing sources: %s" % (name, " ".join(missing)))
        return False
    # warnings inside the kit's cell models are not ours
    BUILD.mkdir(parents=True, exist_ok=True)
    waiver = BUILD / "kit_cells.vlt"
    waiver.write_text('`verilator_config\nlint_off -file "%s"\n' % KIT_CELLS)
    command = verilate_command() + ["--lint-only", "-Wall", "-Wno-SPECIFYIGN", "--timescale", "1ps/1ps",
                                   "--top-module", name, str(waiver)]
    command += [str(ROOT / f) for f in files]
    result = subprocess.run(command, capture_output=True, text=True)
    ok = result.returncode == 0 and "%Warning" not in result.stderr
    if not ok:
        print(result.stdout[-2000:] + result.stderr[-2000:])
    print("lint %-12s %s" % (name, "clean" if ok else "FAILED"))
    return ok


def patched_sources(sources, patch, folder):
    """Copies the sources under folder and applies a patch to the copy, for a deliberate mutation."""
    shutil.rmtree(folder, ignore_errors=True)
    copies = []
    for source in sources:
        source = Path(source)
        if ROOT in source.parents:
            copy = folder / source.relative_to(ROOT)
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, copy)
            source = copy
        copies.append(source)
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "-d", str(folder), "--no-backup-if-mismatch"], stdin=stream,
                                capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return copies


def run_bench(key, plusargs, random_state, patch=None):
    top, files = BENCHES[key]
    build = BUILD / (key + ("_patched" if patch else ""))
    build.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / f for f in files] + [ROOT / "tests" / "unit" / (top + ".sv")]
    missing = [str(s) for s in sources if not s.exists()]
    if missing:
        print("%s: missing sources: %s" % (key, " ".join(missing)))
        return False
    if patch:
        sources = patched_sources(sources, patch, build / "src")
        if sources is None:
            print("%s: patch %s does not apply" % (key, patch))
            return False
    command = verilate_command() + [
        "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", top, "--Mdir", str(build / "obj"), "-o", top,
    ] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("%s: build FAILED" % key)
        return False
    if random_state:
        plusargs = plusargs + ["+verilator+rand+reset+2"]
    run = subprocess.run([str(build / "obj" / top)] + plusargs, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    for line in lines[-12:]:
        print("  " + line)
    passed = run.returncode == 0 and bool(lines) and lines[-1] == "PASS"
    print("%s: %s" % (key, "passed" if passed else "FAILED"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="reset offsets in coarse steps")
    parser.add_argument("--corrupt", action="store_true", help="corrupt one expected value in every bench")
    parser.add_argument("--held-only", action="store_true", help="transfer: only the cases with a held result")
    parser.add_argument("--patch", help="build from a copy of the sources with this patch applied")
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    args = parser.parse_args()

    ok = True
    for name, files in LINT.items():
        ok &= lint(name, files)

    common = ["+corrupt"] if args.corrupt else []
    for key in args.benches:
        if key not in BENCHES:
            print("unknown bench %s" % key)
            ok = False
            continue
        plusargs = list(common)
        if key == "feeder":
            folder = BUILD / "feeder" / "vectors"
            write_feeder_vectors(folder, args.seed, args.corrupt)
            plusargs.append("+vectors=%s" % folder)
        if key == "transfer":
            plusargs.append("+verilator+seed+%d" % args.seed)
            if args.quick:
                plusargs.append("+quick")
            if args.held_only:
                plusargs.append("+held_only")
        ok &= run_bench(key, plusargs, key == "transfer", args.patch)

    print("configuration units: %s" % ("passed" if ok else "FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
