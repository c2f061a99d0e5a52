#!/usr/bin/env python3
"""Unit tests of the arithmetic RTL against model/pvfloat.py."""

import argparse
import math
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
import zlib
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import pvfloat as pf  # noqa: E402

BUILD = ROOT / "build" / "unit"
RTL = ROOT / "rtl"
TESTS = ROOT / "tests" / "unit"
PKG = RTL / "pv_arith_pkg.sv"

V_FORM = pf.NARROW_V
R_FORM = pf.NARROW_R


def narrow_parameters(form):
    signed, exp_bits, frac_bits = form
    return {"SIGNED": int(signed), "EXP_BITS": exp_bits, "FRAC_BITS": frac_bits}


BENCHES = {
    "fadd": ("pv_fadd_tb", ["pv_fadd.sv"], {}),
    "fmul": ("pv_fmul_tb", ["pv_fmul.sv"], {}),
    "exp2": ("pv_exp2_tb", ["pv_exp2.sv", "pv_exp2_table.sv"], {}),
    "recip": ("pv_recip_tb", ["pv_recip.sv", "pv_recip_table.sv"], {}),
    "frame": ("pv_frame_to_f24_tb", ["pv_frame_to_f24.sv"], {}),
    "to_op": ("pv_f24_to_op_tb", ["pv_f24_to_op.sv"], {}),
    "from_op": ("pv_op_to_f24_tb", ["pv_op_to_f24.sv"], {}),
    "narrow_v": ("pv_f24_narrow_tb", ["pv_f24_narrow.sv"], narrow_parameters(V_FORM)),
    "narrow_r": ("pv_f24_narrow_tb", ["pv_f24_narrow.sv"], narrow_parameters(R_FORM)),
    "widen_v": ("pv_narrow_to_f24_tb", ["pv_narrow_to_f24.sv"], narrow_parameters(V_FORM)),
    "widen_r": ("pv_narrow_to_f24_tb", ["pv_narrow_to_f24.sv"], narrow_parameters(R_FORM)),
    "pkg": ("pv_arith_pkg_tb", [], {}),
}


def rng_for(name, chunk=0):
    return random.Random(zlib.crc32(("%s/%d" % (name, chunk)).encode()))


def f24(s, e, f):
    return pf.pack(s, e, f)


def random_zero(rng):
    """A zero with arbitrary sign and fraction bits."""
    return f24(rng.getrandbits(1), 0, rng.getrandbits(15))


# rounding classes for coverage

def rounding_class(magnitude, scale):
    if magnitude == 0:
        return "zero"
    drop = magnitude.bit_length() - 16
    kind = "exact"
    carry = 0
    if drop > 0:
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest == half:
            kind = "tie"
        elif rest:
            kind = "inexact"
        carry = pf.round_rne(magnitude, drop) >> 16
    e = scale + drop + carry + 15 + 127
    if e > 255:
        return "overflow"
    if e < 1:
        return "underflow"
    return kind


def add_class(a, b):
    if pf.f24_is_zero(a) or pf.f24_is_zero(b):
        return "zero operand"
    ea, eb = pf.exponent(a), pf.exponent(b)
    low = min(ea, eb)
    va = pf.significand(a) << (ea - low)
    vb = pf.significand(b) << (eb - low)
    total = (-va if pf.sign(a) else va) + (-vb if pf.sign(b) else vb)
    kind = rounding_class(abs(total), low - 142)
    if kind not in ("zero", "underflow") and pf.sign(a) != pf.sign(b):
        if abs(total).bit_length() < max(va, vb).bit_length() - 1:
            return "cancellation " + kind
    return kind


def mul_class(a, b):
    if pf.f24_is_zero(a) or pf.f24_is_zero(b):
        return "zero operand"
    return rounding_class(pf.significand(a) * pf.significand(b), pf.exponent(a) + pf.exponent(b) - 284)


# operand generators

def add_operands(rng):
    kind = rng.randrange(10)
    s1, s2 = rng.getrandbits(1), rng.getrandbits(1)
    e1 = rng.randint(1, 255)
    f1, f2 = rng.getrandbits(15), rng.getrandbits(15)
    if kind == 0:
        return rng.getrandbits(24), rng.getrandbits(24)
    if kind == 1:
        # cancellation
        e2 = max(1, min(255, e1 - rng.randint(-1, 1)))
        if rng.getrandbits(1):
            f2 = f1 ^ rng.getrandbits(rng.randint(1, 15))
        return f24(s1, e1, f1), f24(1 - s1, e2, f2)
    if kind == 2:
        return f24(s1, e1, f1), f24(s2, e1, f2)
    if kind == 3:
        a = f24(s1, e1, f1)
        return a, a ^ pf.SIGN_BIT
    if kind == 4:
        # the bits shifted out of the smaller operand are exactly one half
        d = rng.randint(1, 17)
        e1 = rng.randint(d + 1, 255)
        m2 = ((1 << 15) | f2) >> d << d
        m2 |= 1 << (d - 1) if d <= 16 else 0
        return f24(s1, e1, f1), f24(s2, e1 - d, m2 & 0x7FFF)
    if kind == 5:
        d = rng.randint(14, 26)
        e1 = rng.randint(d + 1, 255)
        return f24(s1, e1, f1), f24(s2, e1 - d, f2)
    if kind == 6:
        return f24(s1, rng.randint(250, 255), f1), f24(s1, rng.randint(250, 255), f2)
    if kind == 7:
        e1 = rng.randint(1, 20)
        e2 = max(1, e1 - rng.randint(0, 2))
        return f24(s1, e1, f1), f24(1 - s1 if rng.randrange(4) else s1, e2, f2)
    if kind == 8:
        a = f24(s1, e1, f1)
        return (a, random_zero(rng)) if rng.getrandbits(1) else (random_zero(rng), a)
    return f24(s1, e1, 0x7FFF), f24(s2, max(1, e1 - rng.randint(0, 16)), rng.getrandbits(3))


def mul_operands(rng):
    kind = rng.randrange(8)
    s1, s2 = rng.getrandbits(1), rng.getrandbits(1)
    f1, f2 = rng.getrandbits(15), rng.getrandbits(15)
    e1, e2 = rng.randint(1, 255), rng.randint(1, 255)
    if kind == 0:
        return rng.getrandbits(24), rng.getrandbits(24)
    if kind == 1:
        return f24(s1, e1, f1), f24(s2, max(1, min(255, 127 + rng.randint(-3, 3))), f2)
    if kind == 2:
        # 9-bit times 8-bit significands: odd 17-bit products are exact ties
        m1 = rng.randint(256, 511) << 7
        m2 = rng.randint(128, 255) << 8
        e2 = max(1, min(255, 254 - e1 + rng.randint(-30, 30)))
        return f24(s1, e1, m1 & 0x7FFF), f24(s2, e2, m2 & 0x7FFF)
    if kind == 3:
        target = rng.randint(253, 258)
        e1 = rng.randint(target - 128, 255)
        e2 = max(1, min(255, target + 127 - e1))
        return f24(s1, e1, f1), f24(s2, e2, f2)
    if kind == 4:
        target = rng.randint(-2, 2)
        e1 = rng.randint(1, min(255, target + 126))
        e2 = max(1, min(255, target + 127 - e1))
        return f24(s1, e1, f1 | 0x7F00), f24(s2, e2, f2 | 0x7F00)
    if kind == 5:
        a = f24(s1, e1, f1)
        return (a, random_zero(rng)) if rng.getrandbits(1) else (random_zero(rng), a)
    if kind == 6:
        return f24(s1, e1, 0x7FFF ^ rng.getrandbits(3)), f24(s2, e2, 0x7FFF ^ rng.getrandbits(3))
    return f24(s1, e1, f1), f24(s2, e2, f2)


def binary_chunk(task):
    name, chunk, count = task
    rng = rng_for(name, chunk)
    operate, classify, operands = {
        "fadd": (pf.fadd, add_class, add_operands),
        "fmul": (pf.fmul, mul_class, mul_operands),
    }[name]
    lines = []
    classes = {}
    for _ in range(count):
        a, b = operands(rng)
        lines.append("%06x%06x%06x" % (a, b, operate(a, b)))
        kind = classify(a, b)
        classes[kind] = classes.get(kind, 0) + 1
    return lines, classes


# exp2 and reciprocal sets

def exp2_grid():
    """Every f24 with |x| < 128 on the 2**-16 grid, both signs, and zero."""
    values = [0]
    for e in range(111, 134):
        step = 1 << max(0, 126 - e)
        for m in range(1 << 15, 1 << 16, step):
            values.append(f24(0, e, m & 0x7FFF))
            values.append(f24(1, e, m & 0x7FFF))
    return values


def exp2_random(rng, count):
    values = []
    for i in range(count):
        if i % 2:
            values.append(rng.getrandbits(24))
        else:
            values.append(f24(rng.getrandbits(1), rng.randint(95, 135), rng.getrandbits(15)))
    return values + [random_zero(rng) for _ in range(64)]


def ulp_error(result, exact):
    """Distance in units of the last place of the binade holding the exact value."""
    binade = math.floor(math.log2(exact))
    return abs(abs(pf.to_float(result)) - exact) / math.ldexp(1.0, binade - 15)


def exp2_vectors(_task):
    rng = rng_for("exp2")
    lines = []
    worst = {"grid": (0.0, 0), "random": (0.0, 0)}
    grid = exp2_grid()
    for group, values in (("grid", grid), ("random", exp2_random(rng, 300000))):
        for a in values:
            y = pf.exp2(a)
            lines.append("%06x%06x" % (a, y))
            xfix = pf.exp2_fixed(a)
            if xfix is not None:
                error = ulp_error(y, 2.0 ** (xfix / 65536.0))
                if error > worst[group][0]:
                    worst[group] = (error, a)
    return lines, {"grid inputs": len(grid), "worst": worst}


RECIP_EXPONENTS = (1, 2, 3, 64, 125, 126, 127, 128, 129, 200, 251, 252, 253, 254, 255)


def recip_vectors(_task):
    rng = rng_for("recip")
    values = []
    for e in RECIP_EXPONENTS:
        s = e & 1
        values += [f24(s, e, f) for f in range(1 << 15)]
    values += [rng.getrandbits(24) for _ in range(100000)]
    values += [random_zero(rng) for _ in range(64)]
    lines = []
    worst = (0.0, 0)
    for a in values:
        y = pf.recip(a)
        lines.append("%06x%06x" % (a, y))
        if not pf.f24_is_zero(a) and not pf.f24_is_zero(y):
            error = ulp_error(y, 1.0 / abs(pf.to_float(a)))
            if error > worst[0]:
                worst = (error, a)
    return lines, {"significands": 1 << 15, "exponents": len(RECIP_EXPONENTS), "worst": worst}


# conversions

def top_patterns(low_values):
    for top in range(1 << 16):
        for low in low_values:
            yield (top << 8) | low


def conversion_vectors(task):
    name = task
    rng = rng_for(name)
    if name == "frame":
        pairs = [(a, pf.frame_to_f24(a)) for a in range(1 << 16)]
    elif name == "to_op":
        pairs = [(a, pf.f24_to_op(a)) for a in top_patterns((0x00, rng.getrandbits(8), 0xFF))]
    elif name == "from_op":
        pairs = [(a, pf.op_to_f24(a)) for a in range(1 << 21)]
    elif name.startswith("narrow"):
        form = V_FORM if name.endswith("v") else R_FORM
        tie = 1 << (15 - form[2] - 1)
        lows = (0x00, tie, tie | 1, tie - 1, rng.getrandbits(8))
        pairs = [(a, pf.f24_narrow(a, *form)) for a in top_patterns(lows)]
    else:
        form = V_FORM if name.endswith("v") else R_FORM
        width = pf.narrow_width(*form)
        pairs = [(a, pf.narrow_to_f24(a, *form)) for a in range(1 << width)]
    return ["%06x%06x" % pair for pair in pairs], {}


def pkg_operand(rng, others):
    kind = rng.randrange(6)
    if kind == 0 and others:
        return rng.choice(others)
    if kind == 1 and others:
        return rng.choice(others) ^ pf.SIGN_BIT
    if kind == 2:
        return random_zero(rng)
    if kind == 3 and others:
        return rng.choice(others) ^ rng.getrandbits(2)
    return rng.getrandbits(24)


def pkg_vectors(_task):
    rng = rng_for("pkg")
    lines = []
    for _ in range(200000):
        a = pkg_operand(rng, [])
        b = pkg_operand(rng, [a])
        c = pkg_operand(rng, [a, b])
        flags = (int(pf.f24_is_zero(a)) << 2) | (int(pf.f24_is_neg(a)) << 1) | int(pf.f24_gt(a, b))
        fields = (a, b, c, pf.f24_neg(a), pf.f24_max0(a), pf.f24_min(a, b), pf.f24_max(a, b),
                  pf.f24_clamp(a, b, c))
        lines.append("".join("%06x" % v for v in fields) + "%02x" % flags)
    return lines, {}


# build and run

def verilate_command():
    return shlex.split(os.environ.get("SIM_VERILATE") or "verilator")


def start_build(name):
    top, sources, parameters = BENCHES[name]
    work = BUILD / name
    shutil.rmtree(work / "obj", ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    command = verilate_command() + [
        "--binary", "--timing", "--top-module", top,
        "-Mdir", str(work / "obj"), "-o", "sim", "--build-jobs", "2",
    ]
    command += ["-G%s=%d" % item for item in parameters.items()]
    command += [str(PKG)] + [str(RTL / s) for s in sources] + [str(TESTS / (top + ".sv"))]
    log = open(work / "build.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", help="comma-separated bench names (%s)" % ", ".join(BENCHES))
    parser.add_argument("--pairs", type=int, default=1000000, help="random pairs for fadd and fmul")
    parser.add_argument("--flip", metavar="BENCH",
                        help="flip one expected bit of BENCH to show that its check fails")
    args = parser.parse_args()

    names = list(BENCHES) if not args.only else args.only.split(",")
    for name in names:
        if name not in BENCHES:
            parser.error("unknown bench %s" % name)
    start = time.time()
    BUILD.mkdir(parents=True, exist_ok=True)

    failures = []
    tables = subprocess.run([sys.executable, str(ROOT / "model" / "gen_tables.py"), "--check"],
                            capture_output=True, text=True)
    print(tables.stdout, end="")
    if tables.returncode != 0:
        failures.append("tables")

    print("bench build command: %s" % " ".join(verilate_command()))
    builds = {name: start_build(name) for name in names}

    chunks = 8
    jobs = {}
    with ProcessPoolExecutor(max_workers=min(12, os.cpu_count() or 4)) as pool:
        for name in names:
            if name in ("fadd", "fmul"):
                share = [args.pairs // chunks + (1 if i < args.pairs % chunks else 0) for i in range(chunks)]
                jobs[name] = [pool.submit(binary_chunk, (name, i, share[i])) for i in range(chunks)]
            elif name == "exp2":
                jobs[name] = [pool.submit(exp2_vectors, None)]
            elif name == "recip":
                jobs[name] = [pool.submit(recip_vectors, None)]
            elif name == "pkg":
                jobs[name] = [pool.submit(pkg_vectors, None)]
            else:
                jobs[name] = [pool.submit(conversion_vectors, name)]

        counts = {}
        stats = {}
        for name in names:
            lines = []
            merged = {}
            for job in jobs[name]:
                part, info = job.result()
                lines += part
                for key, value in info.items():
                    if isinstance(value, int) and key in merged and name in ("fadd", "fmul"):
                        merged[key] += value
                    else:
                        merged[key] = value
            if name == args.flip:
                last = int(lines[0][-1], 16) ^ 1
                lines[0] = lines[0][:-1] + "%x" % last
            (BUILD / name / "vectors.hex").write_text("\n".join(lines) + "\n")
            counts[name] = len(lines)
            stats[name] = merged
    generated = time.time() - start

    runs = {}
    for name in names:
        if builds[name].wait() != 0:
            print("BUILD FAILED %s, see %s" % (name, BUILD / name / "build.log"))
            failures.append(name)
            continue
        binary = BUILD / name / "obj" / "sim"
        command = [str(binary), "+vectors=" + str(BUILD / name / "vectors.hex"), "+count=%d" % counts[name]]
        runs[name] = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    for name, process in runs.items():
        output, _ = process.communicate()
        (BUILD / name / "run.log").write_text(output)
        top = BENCHES[name][0][:-3]
        passed = re.search(r"^PASS %s (\d+) vectors$" % top, output, re.M)
        if process.returncode != 0 or not passed or int(passed.group(1)) != counts[name]:
            failures.append(name)
            print("FAIL %s (exit %d)" % (name, process.returncode))
            for line in output.splitlines():
                if line.startswith(("MISMATCH", "LATENCY", "FAIL", "%Error", "%Fatal")):
                    print("    " + line)
        else:
            print("pass %-9s %9d vectors" % (name, counts[name]))

    for name in ("fadd", "fmul"):
        if name in stats:
            classes = ", ".join("%s %d" % item for item in sorted(stats[name].items()))
            print("%s classes: %s" % (name, classes))
    if "exp2" in stats:
        for group, (error, a) in sorted(stats["exp2"]["worst"].items()):
            print("exp2 worst error over %s inputs: %.4f ulp at x = %06x (%.9g)"
                  % (group, error, a, pf.to_float(a)))
        print("exp2 grid inputs: %d" % stats["exp2"]["grid inputs"])
    if "recip" in stats:
        error, a = stats["recip"]["worst"]
        print("recip worst error: %.4f ulp at x = %06x (%.9g)" % (error, a, pf.to_float(a)))

    elapsed = time.time() - start
    print("vectors generated in %.1f s, total %.1f s" % (generated, elapsed))
    passed_count = len([n for n in names if n not in failures])
    print("%d passed, %d failed" % (passed_count, len(names) - passed_count + (1 if "tables" in failures else 0)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
