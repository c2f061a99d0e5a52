#!/usr/bin/env python3
"""Unit tests of pv_lane and pv_string_unit against the engine model."""

import argparse
import math
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import pvfloat as pf  # noqa: E402
from model import physics  # noqa: E402
from model.engine import Lane, LaneAccumulator, LaneOutput, StringUnit  # noqa: E402

BUILD = ROOT / "build" / "solver"
RTL = ROOT / "rtl"
TESTS = ROOT / "tests" / "unit"

ZERO = pf.F24_ZERO
ISSUES = 30
LANES = 2

# cycles from a string's last lane output (the cycle it is at the string unit's input) until the
# updated I and dI can be seen at the outputs
CURRENT_TAIL = 33
UPDATE_TAIL = 36

ARITH = ["pv_arith_pkg.sv", "pv_fadd.sv", "pv_fmul.sv", "pv_exp2.sv", "pv_exp2_table.sv",
         "pv_recip.sv", "pv_recip_table.sv"]
SOLVER = ["pv_lane_pkg.sv", "pv_delay.sv", "pv_op_to_f24.sv", "pv_start_ceiling_table.sv", "pv_start_ceiling.sv",
          "pv_lane.sv",
          "pv_string_sum.sv", "pv_string_tree.sv", "pv_string_unit.sv"]

BENCHES = {
    "lane": ("pv_lane_tb", "pv_lane"),
    "string": ("pv_string_unit_tb", "pv_string_unit"),
}

LINT_WAIVERS = TESTS / "solver_lint.vlt"


# number forms

def f24(x):
    return pf.from_float(x)


def op_word(x):
    return pf.f24_to_op(pf.from_float(abs(x)))


def op_term(x):
    return pf.op_to_f24(op_word(x))


def model_inputs(row):
    """The lane takes b and |c| as operating-point words, the model as f24."""
    *head, b, c_mag = row
    return tuple(head) + (pf.op_to_f24(b), pf.op_to_f24(c_mag))


def voltage_state(x):
    return pf.widen17(pf.narrow17(f24(x)))


def slope_state(x):
    return pf.widen15(pf.narrow15(f24(x)))


def random_f24(rng):
    """Any pattern, with zeros in their one canonical form as every unit writes them."""
    value = rng.getrandbits(24)
    if pf.f24_is_zero(value):
        return ZERO
    return value


# module strings

class PhysicalString:
    """One string of a module type with per-module irradiance at one temperature."""

    def __init__(self, rng, type_index=None, irradiance=None, temperature=None):
        if type_index is None:
            type_index = rng.randrange(len(physics.MODULE_TYPES))
        self.parameters = physics.type_parameters(physics.MODULE_TYPES[type_index])
        if temperature is None:
            temperature = rng.uniform(physics.TMIN, physics.TMAX)
        if irradiance is None:
            irradiance = [rng.uniform(600.0, 1100.0)] * physics.MODULES_PER_STRING
        elif not isinstance(irradiance, (list, tuple)):
            irradiance = [irradiance] * physics.MODULES_PER_STRING
        self.rs = f24(self.parameters["rs"])
        self.gsh = f24(self.parameters["gsh"])
        self.vmax = f24(self.parameters["vmax"])
        self.scales = [f24(self.parameters[name]) for name in ("scale0", "scale1", "scale2")]
        self.terms = []
        for g in irradiance:
            iph, b, c = physics.module_terms(self.parameters, g, temperature)
            self.terms.append((op_term(iph), op_word(b), op_word(c)))

    def lane_inputs(self, s, V0, r0, I, dI):
        iph, b, c_mag = self.terms[s // 3]
        return (V0, r0, I, dI, self.rs, self.gsh, self.vmax, self.scales[s % 3], iph, b, c_mag)


# lane vectors

def tag_value(k, j, q):
    return (k << 7) | (j << 5) | q


def lane_string(rng, kind, k):
    """Inputs of the 30 issues of one lane for one string, per kind of case."""
    lane = rng.randrange(LANES)
    if kind == "ceiling":
        return ceiling_string(rng)
    if kind == "random":
        per_string = [random_f24(rng) for _ in range(5)]
        rows = []
        for _ in range(ISSUES):
            V0, r0, scale, iph = (random_f24(rng) for _ in range(4))
            b, c_mag = rng.getrandbits(21), rng.getrandbits(21)
            I, dI, rs, gsh, vmax = per_string
            rows.append((V0, r0, I, dI, rs, gsh, vmax, scale, iph, b, c_mag))
        return rows

    if kind == "night":
        string = PhysicalString(rng, irradiance=0.0)
    elif kind == "bypass":
        shade = [rng.choice((1000.0, 1000.0, 150.0, 40.0)) for _ in range(physics.MODULES_PER_STRING)]
        string = PhysicalString(rng, irradiance=shade)
    else:
        string = PhysicalString(rng)
    vmax = pf.to_float(string.vmax)

    if kind == "cold":
        I = dI = ZERO
    elif kind in ("bypass", "night"):
        I, dI = f24(rng.uniform(6.0, 12.0)), f24(rng.uniform(-0.5, 1.5))
    elif kind == "vmax":
        I, dI = f24(rng.uniform(0.0, 2.0)), ZERO
    else:
        I, dI = f24(rng.uniform(0.0, 10.5)), f24(rng.uniform(-1.0, 1.0))

    rows = []
    for q in range(ISSUES):
        s = LANES * q + lane
        if kind == "cold":
            V0 = r0 = ZERO
        elif kind == "vmax":
            V0, r0 = voltage_state(rng.uniform(vmax, 3.0 * vmax)), slope_state(rng.uniform(0.01, 2.0))
        elif kind in ("bypass", "night"):
            V0 = rng.choice((ZERO, voltage_state(rng.uniform(0.0, 0.5)), voltage_state(rng.uniform(-1.0, 0.0))))
            r0 = rng.choice((ZERO, slope_state(rng.uniform(0.01, 1.0))))
        else:
            V0, r0 = voltage_state(rng.uniform(-0.5, vmax)), slope_state(rng.uniform(0.005, 3.0))
        rows.append(string.lane_inputs(s, V0, r0, I, dI))
    return rows


# operands of the ceiling strings, with a share outside its ranges and on their edges
CEILING_IP = (32.0, 31.99, 40.0, 100.0)
CEILING_C = (128.0, 127.9, 200.0, 400.0)
CEILING_B = (2.0 ** -6, 0.0155, 0.004, 0.0005)


def ceiling_string(rng):
    """Inputs of one string whose starts the ceiling caps often, at a value or at zero."""
    I = f24(rng.uniform(0.0, 16.0))
    t2_top = 3.0 if rng.random() < 0.8 else 80.0
    rs = f24(rng.uniform(0.0, t2_top) / max(pf.to_float(I), 0.05))
    gsh, dI = f24(rng.uniform(0.001, 0.1)), f24(rng.uniform(-1.0, 1.0))
    if rng.random() < 0.25:
        gsh = rng.choice((ZERO, f24(-0.01), f24(2.0 ** -14), f24(0.00006), f24(8.0)))
    vmax = f24(rng.uniform(10.0, 60.0))
    rows = []
    for _ in range(ISSUES):
        V0, r0 = voltage_state(rng.uniform(-1.0, pf.to_float(vmax))), slope_state(rng.uniform(0.005, 3.0))
        scale = f24(rng.uniform(0.8, 1.0))
        iph, b = op_term(rng.uniform(0.0, 16.0)), op_word(rng.uniform(0.3, 8.0))
        c_mag = op_word(rng.uniform(5.0, 60.0))
        pick = rng.random()
        if pick < 0.05:
            iph, scale = op_term(rng.choice(CEILING_IP)), pf.F24_ONE
        elif pick < 0.10:
            c_mag = op_word(rng.choice(CEILING_C))
        elif pick < 0.15:
            b = op_word(rng.choice(CEILING_B))
        rows.append((V0, r0, I, dI, rs, gsh, vmax, scale, iph, b, c_mag))
    return rows


def lane_cases(row, out, fresh, j, coverage):
    """Counts the cases that one issue hits and returns their names."""
    zero_with_fraction = any(word >> pf.FRAC_BITS == 0 and word != 0 for word in row[-2:])
    V0, r0, I, dI, rs, gsh, vmax, scale, iph, b, c_mag = model_inputs(row)
    v = pf.fsub(V0, pf.fmul(r0, dI))
    V = pf.f24_min(pf.f24_max0(v), vmax)
    Ip = pf.fmul(iph, scale)
    widened = fresh and j == 0
    normal = pf.start_ceiling(Ip, I, pf.fmul(I, rs), b, c_mag, gsh)
    ceiling = pf.start_ceiling(Ip, I, pf.fmul(I, rs), b, c_mag, gsh, widened)
    diode_only = pf.start_ceiling(Ip, I, pf.fmul(I, rs), b, c_mag, ZERO, widened)
    capped = normal is not None and pf.f24_gt(V, normal)
    applied = ceiling is not None and pf.f24_gt(V, ceiling)
    available = (pf.to_fixed(Ip, pf.CEIL_I_FRAC, pf.CEIL_I_BITS)
                 - pf.to_fixed(I, pf.CEIL_I_FRAC, pf.CEIL_I_BITS))
    above_ip = pf.to_fixed(Ip, pf.CEIL_I_FRAC, pf.CEIL_I_BITS) <= pf.to_fixed(I, pf.CEIL_I_FRAC, pf.CEIL_I_BITS)
    positive = not pf.f24_is_neg(out.vn) and not pf.f24_is_zero(out.vn)
    cases = {
        "cold start": pf.f24_is_zero(V0) and pf.f24_is_zero(r0) and pf.f24_is_zero(I),
        "start below zero": pf.f24_is_neg(v),
        "vmax clamp": pf.f24_gt(pf.f24_max0(v), vmax),
        "start capped at the ceiling": applied and not pf.f24_is_zero(ceiling),
        "start capped at zero by the ceiling": applied and pf.f24_is_zero(ceiling),
        "ceiling out of range": ceiling is None and available > 0,
        "start capped by the shunt": applied and ceiling != diode_only,
        "ceiling widened on new terms": capped and widened and ceiling != normal,
        "ceiling from the widening alone": widened and normal is None and applied,
        "ceiling kept in iterations 1 to 3 on new terms": capped and fresh and j != 0,
        "ceiling kept in iteration 0 on old terms": capped and not fresh and j == 0,
        "current above the photocurrent": above_ip,
        "positive Vn over from a start at the ceiling": applied and not above_ip and out.vn_over and positive,
        "bypass": out.start_zero and pf.f24_is_neg(out.vn),
        "start zero, not bypassed": out.start_zero and not pf.f24_is_neg(out.vn),
        "diode term saturated": out.id == (pf.SIGN_BIT | pf.F24_MAX),
        "zero op word with a fraction": zero_with_fraction,
    }
    for name, hit in cases.items():
        coverage[name] = coverage.get(name, 0) + int(bool(hit))
    return [name for name, hit in cases.items() if hit]


def lane_vectors(rng, strings, coverage, labels):
    kinds = ["warm"] * 6 + ["cold", "vmax", "bypass", "night", "random", "random"] + ["ceiling"] * 4
    model = Lane()
    stimulus = []
    expected = []
    fresh = False
    for n in range(strings):
        kind = kinds[n % len(kinds)]
        k = n % 4
        # four strings make a step, on new terms or not
        if k == 0:
            fresh = rng.random() < 0.5
        j = rng.randrange(4)
        for q, row in enumerate(lane_string(rng, kind, k)):
            gap = 0 if rng.random() < 0.8 else rng.randrange(1, 6)
            if q == 0 and rng.random() < 0.3:
                gap = rng.randrange(10, 60)
            tag = tag_value(k, j, q)
            out = model.evaluate(*model_inputs(row), fresh=fresh and j == 0)
            labels.append((k, j, fresh, lane_cases(row, out, fresh, j, coverage)))
            stimulus.append((gap, int(fresh), tag) + row)
            flags = int(out.start_zero) | int(out.vn_over) << 1
            expected.append((flags, tag, out.vo, out.ro, out.vn, out.r, out.id))
    return stimulus, expected


def write_lane_files(folder, stimulus, expected):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as f:
        for gap, fresh, tag, *values in stimulus:
            f.write("%04x%x%04x" % (gap, fresh, tag) + "".join("%06x" % v for v in values) + "\n")
    write_rows(folder / "expected.hex", ["%x%04x" % (flags, tag) + "".join("%06x" % v for v in values)
                                         for flags, tag, *values in expected])


def write_rows(path, rows):
    with open(path, "w") as f:
        f.write("\n".join(rows) + "\n")


# string unit vectors

class StringBench:
    """Cycle records for the string unit bench and the state expected in every cycle."""

    def __init__(self, rng):
        self.rng = rng
        self.inputs = []
        self.events = {}
        self.model = StringUnit()
        self.config = (ZERO, ZERO, ZERO, ZERO, 0, False)
        self.results = 0
        self.coverage = {}
        self.updates = []
        self.hits = []
        self.steps = 0
        self.bound_steps = {"low": [0] * 4, "high": [0] * 4}

    def count(self, name, hit):
        self.coverage[name] = self.coverage.get(name, 0) + int(bool(hit))
        if hit:
            self.hits.append(name)

    def event(self, cycle, change):
        self.events.setdefault(cycle, []).append(change)

    def idle(self, cycles):
        for _ in range(cycles):
            self.record(False, 0, None)

    def record(self, valid, tag, lanes, cold=0):
        self.inputs.append({"cold": cold, "config": self.config, "valid": valid, "tag": tag, "lanes": lanes})

    def cold_start(self):
        self.record(False, 0, None, cold=1)
        self.model.cold_start()
        self.event(len(self.inputs), ("cold",))

    def step_config(self, vin, imax, dimax, gceil, enable, fresh):
        self.steps += 1
        self.config = (f24(vin) if isinstance(vin, float) else vin,
                       f24(imax) if isinstance(imax, float) else imax,
                       f24(dimax) if isinstance(dimax, float) else dimax,
                       f24(gceil) if isinstance(gceil, float) else gceil, enable, fresh)

    def string(self, k, j, outputs):
        """outputs[q][l] is the LaneOutput of issue q of lane l."""
        accumulators = [LaneAccumulator() for _ in range(LANES)]
        self.last_outputs = [out for pair in outputs for out in pair]
        for q in range(ISSUES):
            for lane in range(LANES):
                accumulators[lane].add(q, LANES * q + lane, outputs[q][lane])
            self.record(True, tag_value(k, j, q), outputs[q])
        last = len(self.inputs) - 1

        vin, imax, dimax, gceil, enable, fresh = self.config
        self.hits = []
        SV, SR, Vu, ru = self.model.combine(accumulators)
        unbounded, kept = self.string_cases(accumulators, SV, SR, Vu, ru, k, j)
        I = self.model.I[k]
        self.model.update(k, SV, SR, Vu, ru, vin, imax, dimax, j == 0, any(a.low_withheld for a in accumulators),
                          any(a.high_withheld for a in accumulators), fresh and j == 0)
        In, low, high = self.model.I[k], self.model.low[k], self.model.high[k]
        for side, bound, before in (("low", low, kept[0]), ("high", high, kept[1])):
            if bound is not None and bound != before:
                self.bound_steps[side][k] = self.steps

        # halving and nudge
        rising = pf.f24_gt(unbounded, I)
        if rising:
            side, bound = "high", high
            halved = high is not None and pf.f24_gt(high, I) and not pf.f24_gt(high, unbounded)
        else:
            side, bound = "low", low
            halved = low is not None and pf.f24_gt(I, low) and not pf.f24_gt(unbounded, low)
        nudged = not halved and unbounded == I and In != I
        stuck = halved and pf.fmul(pf.fadd(I, bound), pf.F24_HALF) == I
        self.count("nudged to the next value up", nudged and pf.f24_gt(In, I))
        self.count("nudged to the next value down", nudged and pf.f24_gt(I, In))
        self.count("halved toward the high bound", halved and rising)
        self.count("halved toward the low bound", halved and not rising)
        self.count("kept bound halves the step", halved and self.bound_steps[side][k] < self.steps)
        self.count("halfway point at I, high bound taken", stuck and rising)
        self.count("halfway point at I, low bound taken", stuck and not rising)
        self.count("bound below zero", any(bound is not None and pf.f24_is_neg(bound) for bound in (low, high)))
        self.updates.append((last + CURRENT_TAIL, k, j, fresh, self.hits))
        self.event(last + CURRENT_TAIL, ("current", k, self.model.I[k]))
        self.event(last + UPDATE_TAIL, ("change", k, self.model.dI[k]))
        if j == 3:
            current, conductance = self.model.result(k, (enable >> k) & 1, gceil)
            self.event(last + CURRENT_TAIL, ("result", k, current, conductance))
            self.results += 1

    def string_cases(self, accumulators, SV, SR, Vu, ru, k, j):
        vin, imax, dimax, _, _, fresh = self.config
        first, second = accumulators[0].holder, accumulators[1].holder
        equal = not pf.f24_gt(first[0], second[0]) and not pf.f24_gt(second[0], first[0])
        Vin = pf.f24_max0(vin)
        if pf.f24_is_zero(SR):
            num, den = pf.fsub(Vu, Vin), ru
        else:
            num, den = pf.fsub(SV, Vin), SR
        d = pf.fmul(num, pf.recip(den))
        total = pf.fadd(self.model.I[k], pf.f24_clamp(d, pf.f24_neg(dimax), dimax))
        self.count("every substring bypassed", pf.f24_is_zero(SR))
        self.count("Vin zero", pf.f24_is_zero(vin))
        self.count("Vin negative", pf.f24_is_neg(vin))
        self.count("step clamped at dimax", pf.f24_gt(d, dimax) or pf.f24_gt(pf.f24_neg(dimax), d))
        self.count("current clamped at imax", pf.f24_gt(pf.f24_max0(total), imax))
        self.count("current clamped at zero", pf.f24_is_neg(total))
        self.count("lane 1 leads, greater Id", pf.f24_gt(second[0], first[0]))
        self.count("lane 1 leads, equal Id", equal and second[1] < first[1])
        self.count("lane 0 leads, equal Id", equal and second[1] > first[1])

        # bounds kept from the string's last step
        I = self.model.I[k]
        low, high = self.model.low[k], self.model.high[k]
        if j == 0:
            vin_rose = pf.f24_gt(Vin, self.model.vin[k])
            vin_fell = pf.f24_gt(self.model.vin[k], Vin)
            both = low is not None and high is not None
            unchanged = not fresh and not vin_rose and not vin_fell
            self.count("low kept, Vin unchanged", unchanged and low is not None)
            self.count("high kept, Vin unchanged", unchanged and high is not None)
            self.count("low dropped on a Vin rise, high kept", both and not fresh and vin_rose)
            self.count("high dropped on a Vin fall, low kept", both and not fresh and vin_fell)
            self.count("both dropped on new terms", both and fresh)
            if fresh or vin_rose:
                low = None
            if fresh or vin_fell:
                high = None

        kept = (low, high)

        # bounds that the iteration's evidence keeps out
        left = any(a.low_withheld for a in accumulators)
        fell = any(a.high_withheld for a in accumulators)
        over_only = any(out.vn_over and not out.start_zero and not pf.f24_is_neg(out.vn) and not pf.f24_is_zero(out.vn)
                        for out in self.last_outputs)
        if pf.f24_gt(SV, Vin):
            open_low = low is None or pf.f24_gt(I, low)
            self.count("low bound withheld on left", left and open_low)
            self.count("low bound withheld on a positive Vn over", over_only and open_low)
            self.count("low bound withheld in iteration 0 on new terms", not left and fresh and j == 0 and open_low)
        else:
            self.count("high bound withheld on fell", fell and (high is None or pf.f24_gt(high, I)))
        return pf.f24_min(pf.f24_max0(total), imax), kept

    def physical_step(self, strings, gaps=False):
        """Four iterations of four strings in the tile's order, lane outputs from the lane model."""
        lane = Lane()
        fresh = self.config[5]
        for j in range(4):
            for k in range(4):
                I, dI, cold = self.model.I[k], self.model.dI[k], self.model.cold[k]
                outputs = []
                for q in range(ISSUES):
                    pair = []
                    for l in range(LANES):
                        s = LANES * q + l
                        if cold:
                            V0 = r0 = ZERO
                        else:
                            V0, r0 = self.state[k][s]
                        out = lane.evaluate(*model_inputs(strings[k].lane_inputs(s, V0, r0, I, dI)),
                                            fresh=fresh and j == 0)
                        self.state[k][s] = (pf.widen17(pf.narrow17(out.vo)), pf.widen15(pf.narrow15(out.ro)))
                        pair.append(out)
                    outputs.append(pair)
                self.string(k, j, outputs)
                if gaps:
                    self.idle(self.rng.choice((0, 0, 1, 7, 40)))

    def synthetic_step(self, kind, gaps=False):
        rng = self.rng
        vin = pf.to_float(pf.f24_max0(self.config[0]))
        phases = [rng.randrange(2) for _ in range(4)]
        for j in range(4):
            for k in range(4):
                if kind == "close":
                    self.string(k, j, self.close_outputs(k, j, (j + phases[k]) % 2 == 0))
                    continue
                tie = f24(rng.uniform(-2.0, 9.0))
                left_share = rng.choice((0.0, 0.0, 0.02, 0.3))
                fell_allowed = rng.random() < 0.5
                level = max(vin / 60.0, 4.0) + (3.0 if (j + phases[k]) % 2 else -3.0)
                if kind == "flat":
                    level = vin / 60.0
                outputs = []
                for q in range(ISSUES):
                    pair = []
                    for _ in range(LANES):
                        pair.append(synthetic_output(rng, kind, tie, left_share, fell_allowed, level))
                    outputs.append(pair)
                self.string(k, j, outputs)
                if gaps:
                    self.idle(rng.choice((0, 1, 3, 30)))

    def close_outputs(self, k, j, rising):
        """Substrings that step I by one or two ulps, up or down by turns, so that the bounds close in to an ulp
        of I and the halfway point can round back to I. Every Vo but the last is Vin / 60 and every ro is 16, so
        the last Vo sets d in steps of about a tenth of an ulp. Iteration 0 on new terms first moves I up by 5 to
        20%, away from the edge of its binade."""
        rng = self.rng
        share = pf.to_float(pf.f24_max0(self.config[0])) / (LANES * ISSUES)
        I = self.model.I[k]
        ulp = 2.0 ** (pf.exponent(I) - pf.EXP_BIAS - pf.FRAC_BITS) if pf.exponent(I) else 2.0 ** -20
        d = rng.uniform(0.6, 2.5) * ulp * (1.0 if rising else -1.0)
        if j == 0 and self.config[5]:
            d = max(pf.to_float(I), 1.0) * rng.uniform(0.05, 0.2)
        base = f24(share)
        last = f24(share + d * 16.0 * LANES * ISSUES)
        outputs = []
        for q in range(ISSUES):
            pair = []
            for lane in range(LANES):
                v = last if (q, lane) == (ISSUES - 1, LANES - 1) else base
                pair.append(LaneOutput(v, f24(16.0), v, f24(16.0), f24(rng.uniform(-8.0, 9.0))))
            outputs.append(pair)
        return outputs

    def files(self, folder):
        rng = self.rng
        state = {"current": [ZERO] * 4, "change": [ZERO] * 4, "cold": [1] * 4}
        stimulus = []
        expected = []
        for n, record in enumerate(self.inputs):
            result = None
            for change in self.events.get(n, []):
                if change[0] == "cold":
                    state = {"current": [ZERO] * 4, "change": [ZERO] * 4, "cold": [1] * 4}
                elif change[0] == "current":
                    state["current"][change[1]] = change[2]
                    state["cold"][change[1]] = 0
                elif change[0] == "change":
                    state["change"][change[1]] = change[2]
                else:
                    result = change[1:]
            cold_bits = sum(bit << k for k, bit in enumerate(state["cold"]))
            word = (1 << 246) | (result[0] << 244) | (result[1] << 220) | (result[2] << 196) if result else 0
            word |= cold_bits << 192
            for k in range(4):
                word |= state["current"][k] << (96 + 24 * k)
                word |= state["change"][k] << (24 * k)
            expected.append("%062x" % word)

            # inputs of this cycle, early signals from the next record
            vin, imax, dimax, gceil, enable, fresh = record["config"]
            following = self.inputs[n + 1] if n + 1 < len(self.inputs) else None
            early_valid = int(following is not None and following["valid"])
            early_issue = (following["tag"] & 0x1F) if early_valid else rng.getrandbits(5)
            word = (int(fresh) << 1) | record["cold"]
            for field in (vin, imax, dimax, gceil):
                word = (word << 24) | field
            word = (word << 4) | enable
            word = (word << 1) | early_valid
            word = (word << 5) | early_issue
            word = (word << 1) | int(record["valid"])
            word = (word << 9) | (record["tag"] if record["valid"] else rng.getrandbits(9))
            if record["valid"]:
                lanes = record["lanes"]
                word = (word << 2) | (int(lanes[1].vn_over) << 1) | int(lanes[0].vn_over)
                word = (word << 2) | (int(lanes[1].start_zero) << 1) | int(lanes[0].start_zero)
            else:
                word = (word << 4) | rng.getrandbits(4)
            for lane in (1, 0):
                if record["valid"]:
                    out = record["lanes"][lane]
                    values = (out.vo, out.ro, out.vn, out.r, out.id)
                else:
                    values = tuple(rng.getrandbits(24) for _ in range(5))
                for value in values:
                    word = (word << 24) | value
            stimulus.append("%091x" % word)

        folder.mkdir(parents=True, exist_ok=True)
        write_rows(folder / "stimulus.hex", stimulus)
        write_rows(folder / "expected.hex", expected)
        return len(stimulus)


def synthetic_output(rng, kind, tie, left_share, fell_allowed, level):
    """A substring that starts from zero and ends above it left bypass, and one that starts above zero and
    ends below it fell. Where the string allows no fall, such a substring is bypassed instead. The overshoot
    kind puts the substrings near level, 3 V above or below their share of Vin by turns, so each update steps
    by the full dimax and the current swings across the solution."""
    if kind == "extreme":
        vo, ro = random_f24(rng), random_f24(rng)
        return LaneOutput(vo, ro, vo if rng.random() < 0.5 else random_f24(rng), ro, random_f24(rng),
                          rng.random() < 0.5, rng.random() < 0.5)
    if kind == "bypassed":
        vn = f24(-rng.uniform(0.001, 3.0))
        return LaneOutput(ZERO, ZERO, vn, f24(rng.uniform(0.01, 4.0)), tie if rng.random() < 0.3
                          else f24(rng.uniform(-8.0, 9.0)), True, rng.random() < 0.5)
    if kind == "flat":
        vn = f24(level + rng.uniform(-0.002, 0.002))
        return LaneOutput(vn, f24(rng.uniform(100.0, 600.0)), vn, f24(rng.uniform(100.0, 600.0)),
                          f24(rng.uniform(-8.0, 9.0)), False, False)
    if kind == "ties":
        vn, r = f24(rng.uniform(-1.0, 14.0)), f24(rng.uniform(0.01, 4.0))
        id_value = tie if rng.random() < 0.5 else f24(rng.uniform(-8.0, 1.0))
    elif kind == "overshoot":
        vn, r = f24(rng.uniform(level - 1.0, level + 1.0)), f24(rng.uniform(0.5, 4.0))
        id_value = f24(rng.uniform(-8.0, 9.0))
        if fell_allowed and rng.random() < 0.05:
            vn = f24(-rng.uniform(0.1, 1.0))
    else:
        vn, r = f24(rng.uniform(-2.0, 14.0)), f24(rng.uniform(0.005, 5.0))
        id_value = f24(rng.uniform(-8.0, 9.0))
        if rng.random() < 0.2:
            vn = f24(-rng.uniform(0.001, 2.0))
            return LaneOutput(ZERO, ZERO, vn, r, id_value, True)
    if pf.f24_is_neg(vn) and not fell_allowed:
        return LaneOutput(ZERO, ZERO, vn, r, id_value, True)
    start_zero = not pf.f24_is_neg(vn) and rng.random() < left_share
    vn_over = rng.random() < left_share / 2
    return LaneOutput(vn, r, vn, r, id_value, start_zero, vn_over)


def string_vectors(rng, random_steps):
    bench = StringBench(rng)
    bench.state = [[(ZERO, ZERO)] * 60 for _ in range(4)]
    imax, dimax, gceil = physics.IMAX, physics.DIMAX, physics.GCEIL
    uniform = [PhysicalString(rng, type_index=k, irradiance=1000.0, temperature=physics.TREF) for k in range(4)]
    night = [PhysicalString(rng, type_index=k, irradiance=0.0, temperature=physics.TREF) for k in range(4)]
    shaded = [PhysicalString(rng, type_index=k, temperature=300.0,
                             irradiance=[1000.0] * 12 + [200.0] * 4 + [50.0] * 4) for k in range(4)]
    aged = [PhysicalString(rng, type_index=6, irradiance=[100.0] * (2 + k) + [1000.0] * (18 - k), temperature=298.15)
            for k in range(4)]
    bench.idle(3)

    last_strings = [None]

    def step(strings, vin, cold=False, imax_value=imax, dimax_value=dimax, enable=0xF, gaps=False, fresh=None):
        # physical strings other than the last step's bring new terms, synthetic ones none unless asked
        if fresh is None:
            fresh = not isinstance(strings, str) and strings is not last_strings[0]
        last_strings[0] = strings
        bench.step_config(vin, imax_value, dimax_value, gceil, enable, fresh)
        bench.idle(2)
        if cold:
            bench.cold_start()
        bench.idle(2)
        if isinstance(strings, str):
            bench.synthetic_step(strings, gaps)
        else:
            bench.physical_step(strings, gaps)
        bench.idle(60)

    # directed physical steps
    step(uniform, 500.0, cold=True)
    step(uniform, 480.0)
    step(uniform, 0.0)
    step(uniform, -0.001)
    step(night, 300.0)
    step(night, 0.0)
    step(uniform, 500.0)
    step(uniform, 600.0, cold=True, dimax_value=0.5)
    step(uniform, 100.0, imax_value=4.0)
    step(shaded, 400.0, cold=True, enable=0b1010)
    step(uniform, 600.0, cold=True)

    # partially shaded strings settled at 750 V and moved to 100 V
    for n in range(10):
        step(aged, 750.0 if n < 6 else 100.0, cold=n == 0)

    # directed synthetic steps
    step("random", 350.0, gaps=True)
    step("bypassed", 0.0)
    step("bypassed", 20.0, dimax_value=0.25)
    step("ties", 200.0, enable=0b0110)
    step("overshoot", 350.0)
    step("overshoot", 500.0, dimax_value=0.5)
    step("overshoot", 250.0, gaps=True)
    step("overshoot", 300.0, imax_value=-2.0)
    step("overshoot", 300.0)
    step("random", -5.0, imax_value=3.0, dimax_value=ZERO)
    step("extreme", random_f24(rng), imax_value=random_f24(rng), dimax_value=random_f24(rng))

    # steps far below an ulp of I, which move I to the next value
    step(uniform, 500.0, cold=True)
    step("flat", 300.0)
    step("flat", 300.0, imax_value=9.0)

    # steps of an ulp or two about a settled current, whose halfway points round back to I
    for vin in (300.0, 420.0):
        step("close", vin, fresh=True)
        step("close", vin)

    # random steps
    for n in range(random_steps):
        if n % 3 == 2:
            step(rng.choice(("random", "extreme", "bypassed", "ties", "overshoot")), random_f24(rng) if n % 2 else
                 f24(rng.uniform(-10.0, 800.0)), cold=rng.random() < 0.2, enable=rng.randrange(16), gaps=True,
                 fresh=rng.random() < 0.5)
            continue
        strings = [PhysicalString(rng, irradiance=[rng.choice((1000.0, 800.0, 300.0, 0.0))] * 20)
                   for _ in range(4)]
        step(strings, rng.uniform(-1.0, 800.0), cold=rng.random() < 0.3, imax_value=rng.choice((imax, 6.0)),
             dimax_value=rng.choice((dimax, 1.0)), enable=rng.randrange(16), gaps=rng.random() < 0.5)
    return bench


# build and run

def verilate_command():
    return shlex.split(os.environ.get("SIM_VERILATE") or "verilator")


def lint(top):
    files = [str(RTL / name) for name in ARITH + SOLVER]
    command = ["verilator", "--lint-only", "-Wall", "--top-module", top, str(LINT_WAIVERS)] + files
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return False
    return True


def patched_rtl(patch, folder):
    """A copy of the solver's RTL under folder with a patch applied, for a deliberate mutation."""
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    for name in ARITH + SOLVER:
        shutil.copyfile(RTL / name, folder / "rtl" / name)
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "-d", str(folder), "--no-backup-if-mismatch"], stdin=stream,
                                capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return folder / "rtl"


def build(name, work, rtl):
    top, _ = BENCHES[name]
    work.mkdir(parents=True, exist_ok=True)
    files = [str(rtl / f) for f in ARITH + SOLVER] + [str(TESTS / (top + ".sv"))]
    command = verilate_command() + [
        "--binary", "--timing", "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Mdir", str(work / "obj"), "-o", "sim", "--build-jobs", "4",
    ] + files
    log = open(work / "build.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)


def run(work, expected, count):
    command = [str(work / "obj" / "sim"), "+stimulus=%s" % (work / "stimulus.hex"),
               "+expected=%s" % expected, "+count=%d" % count]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    match = re.search(r"^[a-z ]+: (\d+) passed, (\d+) failed$", output, re.MULTILINE)
    if match is None:
        return False, 0, 0, output
    passed, failed = int(match.group(1)), int(match.group(2))
    ok = result.returncode == 0 and failed == 0 and passed == count
    return ok, passed, failed, output


def first_failure(name, output, lane_labels, updates):
    """The first vector or string update that a bench reports as failing, with the cases that it hit."""
    if name == "lane":
        match = re.search(r"^MISMATCH vector (\d+)", output, re.MULTILINE)
        if match is None:
            return None
        index = int(match.group(1))
        k, j, fresh, cases = lane_labels[index]
        where = "vector %d" % index
    else:
        match = re.search(r"^MISMATCH cycle (\d+) [a-z_]+(?:\[(\d)\])?", output, re.MULTILINE)
        if match is None:
            return None
        cycle = int(match.group(1))
        earlier = [update for update in updates
                   if update[0] <= cycle and (match.group(2) is None or update[1] == int(match.group(2)))]
        if not earlier:
            return "first failure at cycle %d, before any update" % cycle
        _, k, j, fresh, cases = earlier[-1]
        where = "update seen at cycle %d" % cycle
    return "first failing %s, string %d iteration %d on %s terms: %s" % (
        where, k, j, "new" if fresh else "old", ", ".join(cases) or "no listed case")


def corrupt(source, target, line_index, bit):
    lines = source.read_text().splitlines()
    value = int(lines[line_index], 16) ^ (1 << bit)
    lines[line_index] = "%0*x" % (len(lines[line_index]), value)
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--strings", type=int, default=240, help="lane test strings of 30 issues")
    parser.add_argument("--steps", type=int, default=24, help="random string unit steps after the directed ones")
    parser.add_argument("--patch", help="build from a copy of the RTL with this patch applied")
    parser.add_argument("benches", nargs="*", help="lane, string or both (the default)")
    args = parser.parse_args()
    benches = list(dict.fromkeys(args.benches or BENCHES))
    if any(name not in BENCHES for name in benches):
        parser.error("the benches are %s" % " and ".join(BENCHES))
    folders = {name: BUILD / (name + ("_patched" if args.patch else "")) for name in benches}

    # the lint reads the RTL as it stands, so a patched run leaves it out
    ok = True
    rtl = RTL
    if args.patch:
        rtl = patched_rtl(args.patch, BUILD / "patched")
        if rtl is None:
            print("patch %s does not apply" % args.patch)
            ok = False
    else:
        for top in ("pv_lane", "pv_string_unit"):
            clean = lint(top)
            print("lint %s: %s" % (top, "clean" if clean else "FAILED"))
            ok &= clean

    rng = random.Random(args.seed)
    lane_coverage = {}
    lane_labels = []
    stimulus, expected = lane_vectors(rng, args.strings, lane_coverage, lane_labels)
    counts = {"lane": len(stimulus)}
    bench = string_vectors(random.Random(args.seed + 1), args.steps)
    if "lane" in folders:
        write_lane_files(folders["lane"], stimulus, expected)
    if "string" in folders:
        counts["string"] = bench.files(folders["string"])
    print("vectors: %d lane issues, %d string unit cycles with %d results"
          % (counts["lane"], len(bench.inputs), bench.results))
    width = max(len(name) for name in list(lane_coverage) + list(bench.coverage))
    for unit, coverage in (("lane", lane_coverage), ("string unit", bench.coverage)):
        for name, hits in coverage.items():
            print("  %s case %-*s %5d" % (unit, width, name, hits))
            if hits == 0:
                print("%s case never hit: %s" % (unit, name))
                ok = False
    if not ok:
        print("solver: 0 passed, %d failed" % len(benches))
        return 1

    builds = {name: build(name, folders[name], rtl) for name in benches}
    for name, process in builds.items():
        if process.wait() != 0:
            log = folders[name] / "build.log"
            print("build %s FAILED, see %s" % (name, log))
            print("\n".join(log.read_text().splitlines()[-20:]))
            ok = False
    if not ok:
        print("solver: 0 passed, %d failed" % len(benches))
        return 1

    passed = failed = 0
    for name in benches:
        good, bench_passed, bench_failed, output = run(folders[name], folders[name] / "expected.hex", counts[name])
        print(output.strip())
        if not good:
            print("%s: %s" % (name, first_failure(name, output, lane_labels, bench.updates) or "no mismatch reported"))
        print("%s: %s" % (name, "PASS" if good else "FAIL"))
        passed += int(good)
        failed += int(not good)
    if args.patch:
        print("solver: %d passed, %d failed" % (passed, failed))
        return 0 if failed == 0 else 1

    # one flipped bit in a compared value must fail each bench
    for name in benches:
        if name == "lane":
            line_index, bit = len(expected) // 2, 96 + 5
        else:
            line_index, bit = last_update_line(folders[name] / "expected.hex"), 96 + 3
        bad = folders[name] / "expected_corrupt.hex"
        corrupt(folders[name] / "expected.hex", bad, line_index, bit)
        good, _, bench_failed, output = run(folders[name], bad, counts[name])
        caught = not good and bench_failed > 0
        first = next((line for line in output.splitlines() if line.startswith("MISMATCH")), "no mismatch reported")
        print("%s with a flipped expected bit: %s (%s)" % (name, "fails as it must" if caught else "NOT CAUGHT", first))
        passed += int(caught)
        failed += int(not caught)

    print("solver: %d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def last_update_line(path):
    """A cycle in the middle of the run whose expected i_cur[0] is nonzero."""
    lines = path.read_text().splitlines()
    for index in range(len(lines) // 2, len(lines)):
        if (int(lines[index], 16) >> 96) & 0x7FFFFF:
            return index
    raise RuntimeError("no cycle with a nonzero string current to corrupt")


if __name__ == "__main__":
    sys.exit(main())
