import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import engine as en  # noqa: E402
from model import physics as ph  # noqa: E402
from model import pvfloat as pf  # noqa: E402
from model import sweep as sw  # noqa: E402

F = pf.from_float
V = pf.to_float
ZERO = pf.F24_ZERO


def close(value, expected, tolerance):
    return abs(V(value) - expected) <= tolerance


# lane

def test_lane_hand_case():
    # V = 10 - 0.5 * 2 = 9, Vj = 9 + 4 * 0.25 = 10, x = 0.5 * 10 - 8 = -3, E = 1/8
    # Id = 6 - 0.125 * 10 - 0.125 = 4.625, g = 0.125 + 0.125 * 0.5 ln2, Vn = 9 + 0.625 / g
    out = en.Lane().evaluate(F(10.0), F(0.5), F(4.0), F(2.0), F(0.25), F(0.125), F(15.0), F(1.0),
                             F(6.0), F(0.5), F(8.0))
    g = 0.125 + 0.125 * 0.5 * 0.6931471805599453
    assert out.id == F(4.625)
    assert close(out.vn, 9.0 + 0.625 / g, 2e-3)
    assert close(out.r, 1.0 / g + 0.25, 1e-3)
    assert out.vo == out.vn and out.ro == out.r


def test_lane_bypass_only_from_zero_start():
    lane = en.Lane()

    # start at zero and a negative step: bypassed, unclamped values still given
    out = lane.evaluate(ZERO, ZERO, F(8.0), ZERO, F(0.25), F(0.125), F(15.0), F(1.0), F(6.0), F(0.5), F(8.0))
    assert pf.f24_is_neg(out.vn)
    assert out.vo == ZERO and out.ro == ZERO
    assert not pf.f24_is_zero(out.r)

    # same current from a positive start: the negative step is passed on
    out = lane.evaluate(F(0.5), ZERO, F(8.0), ZERO, F(0.25), F(0.125), F(15.0), F(1.0), F(6.0), F(0.5), F(8.0))
    assert pf.f24_is_neg(out.vn)
    assert out.vo == out.vn and out.ro == out.r


def test_lane_start_clamps():
    lane = en.Lane()
    high = lane.evaluate(F(300.0), ZERO, ZERO, ZERO, ZERO, F(0.01), F(15.0), F(1.0), F(6.0), F(0.5), F(8.0))
    at_ceiling = lane.evaluate(F(15.0), ZERO, ZERO, ZERO, ZERO, F(0.01), F(15.0), F(1.0), F(6.0), F(0.5), F(8.0))
    assert high == at_ceiling

    low = lane.evaluate(F(-3.0), ZERO, ZERO, ZERO, ZERO, F(0.01), F(15.0), F(1.0), F(6.0), F(0.5), F(8.0))
    at_zero = lane.evaluate(ZERO, ZERO, ZERO, ZERO, ZERO, F(0.01), F(15.0), F(1.0), F(6.0), F(0.5), F(8.0))
    assert low == at_zero


# accumulation

def test_reduction_tree_order():
    # (1 + 2^-16) + (2^-16 + 0) rounds to 1 twice, while 1 + (2^-16 + 2^-16) would give 1 + 2^-15
    accumulator = en.LaneAccumulator()
    for q, value in enumerate((1.0, 2.0 ** -16, 2.0 ** -16, 0.0)):
        accumulator.add(q, q, en.LaneOutput(F(value), ZERO, ZERO, ZERO, ZERO))
    sv, _ = accumulator.sums()
    assert sv == pf.F24_ONE
    assert sv != F(1.0 + 2.0 ** -15)


def pipelined_sum(values, depth):
    """Cycle model of one lane accumulator: an adder of `depth` stages, then pad registers up to a loop of four."""
    stages = [None] * 4
    partial = [ZERO] * 4
    for cycle in range(len(values) + 4):
        leaving = stages.pop()
        if leaving is not None:
            partial[leaving[0]] = leaving[3]
        stages.insert(0, None)

        # the sum forms in the last adder stage, the pad registers only delay it
        entry = stages[depth - 1]
        if entry is not None:
            stages[depth - 1] = (entry[0], entry[1], entry[2], pf.fadd(entry[1], entry[2]))

        if cycle < len(values):
            p = cycle % 4
            stages[0] = (p, partial[p], values[cycle], None)
            if depth == 1:
                stages[0] = (p, partial[p], values[cycle], pf.fadd(partial[p], values[cycle]))
    return pf.fadd(pf.fadd(partial[0], partial[1]), pf.fadd(partial[2], partial[3]))


def unpadded_sum(values, depth):
    partial = [ZERO] * depth
    for q, value in enumerate(values):
        partial[q % depth] = pf.fadd(partial[q % depth], value)
    total = ZERO
    for value in partial:
        total = pf.fadd(total, value)
    return total


def test_summation_independent_of_adder_depth():
    rng = random.Random(7)
    differ = 0
    for _ in range(200):
        values = [F(rng.uniform(-1.0, 14.0)) for _ in range(30)]
        accumulator = en.LaneAccumulator()
        for q, value in enumerate(values):
            accumulator.add(q, q, en.LaneOutput(value, ZERO, ZERO, ZERO, ZERO))
        expected, _ = accumulator.sums()
        for depth in (1, 2, 3, 4):
            assert pipelined_sum(values, depth) == expected
        differ += unpadded_sum(values, 3) != unpadded_sum(values, 4)

    # without the fixed four partial sums the bits would follow the adder depth
    assert differ > 0


def test_two_lane_sums_follow_issue_count():
    bench = sw.StringBench(lanes=2)
    bench.set_irradiance(bench.uniform(800.0))
    bench.step(300.0)

    issued = [[], []]
    for l, lane in enumerate(bench.tile.lanes):
        def record(*operands, evaluate=lane.evaluate, outputs=issued[l]):
            outputs.append(evaluate(*operands))
            return outputs[-1]
        lane.evaluate = record

    # with partial sums by substring index, lane 0 would use only P0 and P2 and lane 1 only P1 and P3
    for k in range(en.STRINGS):
        for outputs in issued:
            outputs.clear()
        trace = []
        bench.tile.iterate(k, F(300.0), trace)
        _, sv, sr, _ = trace[0]
        for depth in (3, 4):
            lane_sv = [pipelined_sum([out.vo for out in outputs], depth) for outputs in issued]
            lane_sr = [pipelined_sum([out.ro for out in outputs], depth) for outputs in issued]
            assert pf.fadd(*lane_sv) == sv and pf.fadd(*lane_sr) == sr


def test_largest_id_tie_rules():
    lane0 = en.LaneAccumulator()
    lane1 = en.LaneAccumulator()
    for q, (id0, id1) in enumerate(((2.0, 1.0), (3.0, 3.0), (3.0, 2.0))):
        lane0.add(q, 2 * q, en.LaneOutput(ZERO, ZERO, F(10.0 + q), ZERO, F(id0)))
        lane1.add(q, 2 * q + 1, en.LaneOutput(ZERO, ZERO, F(20.0 + q), ZERO, F(id1)))

    # a later equal Id in one lane does not replace the holder
    assert lane0.holder[1] == 2
    assert lane1.holder[1] == 3

    # across lanes an equal Id goes to the lower substring index
    assert en.largest_id([lane0.holder, lane1.holder])[1] == 2
    lane1.holder = (F(3.0), 1, ZERO, ZERO)
    assert en.largest_id([lane0.holder, lane1.holder])[1] == 1
    lane1.holder = (F(2.5), 1, ZERO, ZERO)
    assert en.largest_id([lane0.holder, lane1.holder])[1] == 2


# string update

def test_string_update_hand_cases():
    # every call is the first iteration of a step on new terms, so no bound is kept from the one before
    unit = en.StringUnit()
    unit.I[0] = F(5.0)

    # (620 - 600) / 2 = 10, bounded to dimax
    unit.update(0, F(620.0), F(2.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True, fresh=True)
    assert unit.I[0] == F(6.0) and unit.dI[0] == F(1.0) and not unit.cold[0]

    # (598 - 600) / 4 = -0.5
    unit.update(0, F(598.0), F(4.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True, fresh=True)
    assert unit.I[0] == F(5.5) and unit.dI[0] == F(-0.5)

    # the ceiling holds and the change is the clamped one
    unit.update(0, F(700.0), F(4.0), ZERO, ZERO, F(600.0), F(6.0), F(8.0), True, fresh=True)
    assert unit.I[0] == F(6.0) and unit.dI[0] == F(0.5)

    # negative Vin counts as zero, and with every substring bypassed the largest-Id substring steers
    unit.update(0, ZERO, ZERO, F(-100.0), F(200.0), F(-0.001), F(14.0), F(8.0), True, fresh=True)
    assert unit.I[0] == F(5.5) and unit.SR[0] == ZERO
    assert unit.result(0, 1, F(64.0)) == (F(5.5), F(64.0))
    assert unit.result(0, 0, F(64.0)) == (ZERO, ZERO)

    # the current never goes below zero
    unit.update(0, ZERO, ZERO, F(-100.0), F(1.0), ZERO, F(14.0), F(8.0), True, fresh=True)
    assert unit.I[0] == ZERO


def test_string_update_bounds():
    unit = en.StringUnit()
    unit.I[0] = F(5.0)

    # SV above Vin at 5 A, then below it at 6 A: a step back past 5 A halves the distance instead
    unit.update(0, F(620.0), F(2.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True)
    assert unit.I[0] == F(6.0) and unit.low[0] == F(5.0) and unit.high[0] is None
    unit.update(0, F(590.0), F(2.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0))
    assert unit.I[0] == F(5.5) and unit.high[0] == F(6.0)

    # a step up to the high bound halves too, and one that stays inside the bounds is taken whole
    unit.update(0, F(700.0), F(4.0), ZERO, ZERO, F(600.0), F(14.0), F(8.0))
    assert unit.I[0] == F(5.75) and unit.low[0] == F(5.5)
    unit.update(0, F(600.4), F(4.0), ZERO, ZERO, F(600.0), F(14.0), F(8.0))
    whole = pf.fadd(F(5.75), pf.fmul(pf.fsub(F(600.4), F(600.0)), pf.recip(F(4.0))))
    assert unit.I[0] == whole and unit.low[0] == F(5.75)

    # no low bound where a substring left bypass, no high bound where one fell below zero
    unit = en.StringUnit()
    unit.I[0] = F(5.0)
    unit.update(0, F(620.0), F(2.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True, low_withheld=True)
    assert unit.low[0] is None
    unit.update(0, F(590.0), F(2.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), high_withheld=True)
    assert unit.high[0] is None and unit.I[0] == F(5.0)


def bounded_unit():
    """String 0 at 5.5 A between bounds of 5 and 6 A, last stepped at 600 V."""
    unit = en.StringUnit()
    unit.I[0], unit.low[0], unit.high[0], unit.vin[0] = F(5.5), F(5.0), F(6.0), F(600.0)
    return unit


def first_iteration(unit, sv, vin, fresh=False):
    """Iteration 0 of a step at vin, with SR = 4 ohm and dimax = 8 A, so that the Newton step passes either
    bound."""
    unit.update(0, F(sv), F(4.0), ZERO, ZERO, F(vin), F(14.0), F(8.0), True, fresh=fresh)
    return unit


def test_string_update_bounds_across_steps():
    # at the same Vin both bounds are kept, so steps up and down halve toward them
    unit = first_iteration(bounded_unit(), 700.0, 600.0)
    assert unit.I[0] == F(5.75) and unit.low[0] == F(5.5) and unit.high[0] == F(6.0)
    unit = first_iteration(bounded_unit(), 500.0, 600.0)
    assert unit.I[0] == F(5.25) and unit.low[0] == F(5.0) and unit.high[0] == F(5.5)

    # a rise of Vin drops the low bound and keeps the high one
    unit = first_iteration(bounded_unit(), 500.0, 610.0)
    assert unit.I[0] == ZERO and unit.low[0] is None and unit.high[0] == F(5.5) and unit.vin[0] == F(610.0)
    unit = first_iteration(bounded_unit(), 700.0, 610.0)
    assert unit.I[0] == F(5.75) and unit.high[0] == F(6.0)

    # a fall of Vin drops the high bound and keeps the low one
    unit = first_iteration(bounded_unit(), 700.0, 590.0)
    assert unit.I[0] == F(13.5) and unit.high[0] is None and unit.low[0] == F(5.5) and unit.vin[0] == F(590.0)
    unit = first_iteration(bounded_unit(), 500.0, 590.0)
    assert unit.I[0] == F(5.25) and unit.low[0] == F(5.0)

    # new terms drop both at the same Vin, and iteration 0 on new terms takes no low bound
    unit = first_iteration(bounded_unit(), 700.0, 600.0, fresh=True)
    assert unit.I[0] == F(13.5) and unit.high[0] is None and unit.low[0] is None
    unit = first_iteration(bounded_unit(), 500.0, 600.0, fresh=True)
    assert unit.I[0] == ZERO and unit.low[0] is None and unit.high[0] == F(5.5)

    # later iterations keep both whatever Vin does
    unit = bounded_unit()
    unit.update(0, F(500.0), F(4.0), ZERO, ZERO, F(610.0), F(14.0), F(8.0))
    assert unit.I[0] == F(5.25) and unit.vin[0] == F(600.0)


def test_low_bound_only_on_sound_evidence():
    # SV above Vin sets low in iteration 0 on old terms and in later iterations on new terms, but not in iteration 0
    # on new terms, whose widened ceiling lets the substrings start high
    for first, fresh, expected in ((True, False, F(5.5)), (False, True, F(5.5)), (True, True, None)):
        unit = en.StringUnit()
        unit.I[0], unit.vin[0] = F(5.5), F(600.0)
        unit.update(0, F(700.0), F(4.0), ZERO, ZERO, F(600.0), F(14.0), F(8.0), first, fresh=fresh)
        assert unit.low[0] == expected and unit.I[0] == F(13.5), (first, fresh)

    # a substring whose start is lowered to the ceiling reports a positive Vn as one that overstates, and the
    # iteration takes no low bound from it; the same start below the ceiling does not
    operands = (F(16.5), ZERO, F(6.0), ZERO, ZERO, ZERO, F(17.0), F(1.0), F(8.0), F(2.0), F(30.0))
    capped = en.Lane().evaluate(*operands)
    assert capped.vn_over and not capped.start_zero and pf.f24_gt(capped.vn, ZERO)
    assert not en.Lane().evaluate(F(15.0), *operands[1:]).vn_over
    accumulator = en.LaneAccumulator()
    accumulator.add(0, 0, capped)
    assert accumulator.low_withheld and not accumulator.high_withheld


def test_perc_shaded_strings_settle_at_every_refresh_phase():
    # with the refresh in the gap of the fourth step at 681 V, iteration 0 of the fresh fifth step took a low bound
    # 16.5 mA above the solution on an SV that its widened ceiling overstated, and the string settled only in step 9
    result = sw.refresh_run("type 2", sw.perc_high_vin_case, ())
    assert result["passed"] and result["steps"] <= 5, result["phases"]


def test_gsh_bound_strings_settle_at_every_refresh_phase():
    # a substring started at its ceiling overstated SV in step 8, and the low bound it set held the strings until
    # step 10 at six of the eight phases of the refresh
    result = sw.refresh_run("type 3", sw.gsh_bound_case, ())
    assert result["passed"], result["phases"]


def test_low_light_changes_of_the_grid():
    # a low bound on an overstated SV held string 2 (at 300 V) and string 3 (at 500 V) for twelve iterations, and
    # both changes from 800 W/m2 settled only in step 6
    assert sw.settle_from(800.0, 100.0, 300.0) <= 4
    assert sw.settle_from(800.0, 30.0, 500.0) <= 4
    steps = {row["name"]: row["steps"] for row in sw.run_limits()}
    assert all(n is not None and n <= 3 for n in steps.values()), steps


def test_string_update_halfway_rounding_to_the_current():
    # 8 A and the next value up have a halfway point that rounds to 8 A, so the step takes the high bound
    unit = en.StringUnit()
    unit.I[0], unit.high[0], unit.vin[0] = F(8.0), F(8.0) + 1, F(600.0)
    unit.update(0, F(700.0), F(4.0), ZERO, ZERO, F(600.0), F(14.0), F(8.0), True)
    assert unit.I[0] == F(8.0) + 1

    # from two ulp above 8 A toward a low bound one ulp above, the halfway point rounds to the even value, which is
    # the current, so the step takes the low bound
    unit = en.StringUnit()
    unit.I[0], unit.low[0], unit.vin[0] = F(8.0) + 2, F(8.0) + 1, F(600.0)
    unit.update(0, F(500.0), F(4.0), ZERO, ZERO, F(600.0), F(14.0), F(8.0), True)
    assert unit.I[0] == F(8.0) + 1


def test_string_update_nudge():
    unit = en.StringUnit()
    unit.I[0] = F(8.0)

    # one ulp of 600 V (15.6 mV) over 4,000 ohm is far below half an ulp of 8 A, so I moves one ulp each way instead
    unit.update(0, F(600.0) + 1, F(4000.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True)
    assert unit.I[0] == F(8.0) + 1
    unit.update(0, F(600.0) - 1, F(4000.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True)
    assert unit.I[0] == F(8.0)
    unit.update(0, F(600.0) - 1, F(4000.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True)
    assert unit.I[0] == F(8.0) - 1 and pf.exponent(unit.I[0]) == pf.exponent(F(8.0)) - 1

    # no move with a zero step, at imax, or from zero
    unit.I[0] = F(8.0)
    unit.update(0, F(600.0), F(4000.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True)
    assert unit.I[0] == F(8.0)
    unit.update(0, F(600.0) + 1, F(4000.0), ZERO, ZERO, F(600.0), F(8.0), F(1.0), True)
    assert unit.I[0] == F(8.0)
    unit.I[0] = ZERO
    unit.update(0, F(599.0), F(4000.0), ZERO, ZERO, F(600.0), F(14.0), F(1.0), True)
    assert unit.I[0] == ZERO


def test_knee_false_fixed_point():
    # type 6 at 1000 W/m2 and 248.15 K, settled at 521.9823 V and moved to 520.9823 V, where twenty substrings
    # sit just above zero and SR holds 150 ohm each
    bench = sw.StringBench(types=(6, 6, 6, 6))
    bench.set_irradiance([1000.0] * en.MODULES, 248.15)
    for _ in range(10):
        bench.step(521.9823)
    for _ in range(8):
        results, iterations = bench.step(520.9823)
    assert sw.within(sw.evaluate(bench, 520.9823, results, iterations))


def test_fresh_step_widens_the_ceiling():
    # Ip - I = 2 A and no shunt give a ceiling of 15.5625 V, below the start of 16.5 V; on new terms the ceiling is
    # that of 3 A, which still lies below the start
    operands = (F(16.5), ZERO, F(6.0), ZERO, ZERO, ZERO, F(17.0), F(1.0), F(8.0), F(2.0), F(30.0))
    # the same but for vn_over, which marks the start that the ceiling lowered
    capped = en.Lane().evaluate(*operands)
    assert capped[:6] == en.Lane().evaluate(F(15.5625), *operands[1:])[:6] and capped.vn_over
    widened = pf.start_ceiling(F(8.0), F(6.0), ZERO, F(2.0), F(30.0), ZERO, True)
    assert widened == pf.start_ceiling(F(9.0), F(6.0), ZERO, F(2.0), F(30.0), ZERO)
    assert pf.f24_gt(F(16.5), widened) and pf.f24_gt(widened, F(15.5625))
    fresh = en.Lane().evaluate(*operands, fresh=True)
    assert fresh[:6] == en.Lane().evaluate(widened, *operands[1:], fresh=True)[:6] and fresh != capped

    # a current up to 1 A above Ip still gets a ceiling on new terms
    assert pf.start_ceiling(F(8.0), F(8.5), ZERO, F(2.0), F(30.0), ZERO) is None
    assert pf.start_ceiling(F(8.0), F(8.5), ZERO, F(2.0), F(30.0), ZERO, True) == \
        pf.start_ceiling(F(8.5), F(8.0), ZERO, F(2.0), F(30.0), ZERO)

    # only iteration 0 of a step after new terms is marked, in the lanes and the string unit
    bench = sw.StringBench()
    bench.set_irradiance(bench.uniform(800.0))
    flags = []
    for lane in bench.tile.lanes:
        def record(V0, r0, I, dI, rs, gsh, vmax, scale, iph, b, c_mag, fresh=False, evaluate=lane.evaluate):
            flags.append(("lane", fresh))
            return evaluate(V0, r0, I, dI, rs, gsh, vmax, scale, iph, b, c_mag, fresh)
        lane.evaluate = record
    update = bench.tile.string_unit.update

    def record_update(k, SV, SR, Vu, ru, step_vin, imax, dimax, first=False, low_withheld=False,
                      high_withheld=False, fresh=False):
        flags.append(("string", first, fresh))
        update(k, SV, SR, Vu, ru, step_vin, imax, dimax, first, low_withheld, high_withheld, fresh)
    bench.tile.string_unit.update = record_update

    def flags_of_step():
        flags.clear()
        bench.step(300.0)
        per_iteration = len(flags) // en.ITERATIONS
        return [set(flags[per_iteration * j:per_iteration * (j + 1)]) for j in range(en.ITERATIONS)]

    later = [{("lane", False), ("string", False, False)}] * 3
    assert flags_of_step() == [{("lane", True), ("string", True, True)}] + later
    assert flags_of_step() == [{("lane", False), ("string", True, False)}] + later
    bench.tile.write_op(5, bench.tile.op_memory[5])
    assert flags_of_step()[0] == {("lane", True), ("string", True, True)}


def test_start_ceiling_hand_case():
    # Ip - I = 2 A: log2 1 + 1/8 + 30 = 31.125, times recip(2) = 0.5 gives 15.5625 V, less t2 = 0.5 V
    ceiling = pf.start_ceiling(F(8.0), F(6.0), F(0.5), F(2.0), F(30.0), ZERO)
    assert ceiling == F(15.0625)

    # none where Ip - I is not positive or a term is out of range, and zero where t2 lies above
    assert pf.start_ceiling(F(6.0), F(6.0), F(0.5), F(2.0), F(30.0), ZERO) is None
    assert pf.start_ceiling(F(40.0), F(6.0), F(0.5), F(2.0), F(30.0), ZERO) is None
    assert pf.start_ceiling(F(8.0), F(6.0), F(0.5), F(2.0), F(130.0), ZERO) is None
    assert pf.start_ceiling(F(8.0), F(6.0), F(0.5), F(0.01), F(30.0), ZERO) is None
    assert pf.start_ceiling(F(8.0), F(6.0), F(20.0), F(2.0), F(30.0), ZERO) == ZERO

    # with a shunt of 0.5 S the shunt alone carries the 2 A (rounded up) at 4.0010 V, so the ceiling is 3.5010 V
    assert pf.start_ceiling(F(8.0), F(6.0), F(0.5), F(2.0), F(30.0), F(0.5)) == pf.round_pack(0, 3585, -10)


def test_start_ceiling_lies_above_the_solution():
    rng = random.Random(7)
    for _ in range(20000):
        ip = F(rng.uniform(0.01, 16.0))
        i = F(rng.uniform(0.0, 16.0)) if rng.random() < 0.7 else pf.fsub(ip, F(rng.uniform(0.0, 0.02)))
        b = F(rng.uniform(0.3, 8.0))
        c_mag = F(rng.uniform(5.0, 60.0))
        t2 = F(rng.uniform(0.0, 3.0))
        # design review P6: below 2^-13 S the truncation of Ip - I is not covered where Ip - I is small
        gsh = F(rng.uniform(2.0 ** -13, 0.05))
        ceiling = pf.start_ceiling(ip, i, t2, b, c_mag, gsh)
        if ceiling is None or pf.f24_is_zero(ceiling):
            continue
        available = pf.to_float(ip) - pf.to_float(i)
        junction = pf.to_float(ceiling) + pf.to_float(t2)
        carried = 2.0 ** (pf.to_float(b) * junction - pf.to_float(c_mag)) + pf.to_float(gsh) * junction
        assert carried >= available, (ip, i, t2, b, c_mag, gsh)


def test_mono_aged_strings_settle():
    result = sw.shaded_run("type 6", sw.mono_aged_case, ())
    assert result["passed"] and result["steps"] <= 3, result


def test_perc_shaded_strings_settle_at_low_vin():
    # the bounds cleared at every step let this case cycle between 9.40 and 10.86 A around 9.97 A
    result = sw.shaded_run("type 2", sw.perc_low_vin_case, ())
    assert result["passed"], result


def test_mono_fall_within_four_iterations():
    # a start ceiling from the current before the fall held this step at 4.71 A against 5.41 A
    result = sw.photocurrent_step_run("type 0", sw.mono_fall_case, ())
    assert result["passed"], result


def test_refresh_at_the_gsh_limit():
    # random types with 20% of the modules shaded and every gsh at the register table's limit of 2^-10 S, settled at
    # 300 V and moved to a low Vin, with the terms written again unchanged before the third step; with no ceiling in
    # the first iteration of that step a settling substring started far above its solution and the strings settled
    # only in step 9
    rng = random.Random(7004)
    types = tuple(rng.randrange(len(ph.MODULE_TYPES)) for _ in range(en.STRINGS))
    temperature = rng.choice([248.15, 298.15, 358.15])
    irradiance = []
    for _ in range(en.MODULES):
        g = rng.uniform(600.0, 1100.0)
        if rng.random() < 0.2:
            g *= rng.uniform(0.1, 0.5)
        irradiance.append(g)
    bench = sw.StringBench(types=types)
    for k in range(en.STRINGS):
        bench.tile.write_cfg(8 * k + en.CFG_GSH, F(2.0 ** -10))
    for t in set(types):
        bench.config.types[t]["gsh"] = F(2.0 ** -10)
    bench.set_irradiance(irradiance, temperature)
    for _ in range(12):
        bench.step(300.0)
    vin = rng.uniform(0.0, 0.12 * min(solver.voltage(0.0) for solver in bench.solvers()))

    settled = None
    for n in range(1, 17):
        if n == 3:
            for m in range(en.MODULES):
                bench.tile.write_op(m, bench.tile.op_memory[m])
        results, iterations = bench.step(vin)
        settled = (settled or n) if sw.within(sw.evaluate(bench, vin, results, iterations)) else None
    assert settled is not None and settled <= 4, (types, temperature, vin, settled)


# tile

def test_cold_start_ignores_state_memory():
    bench = sw.StringBench()
    bench.set_irradiance(bench.uniform(800.0))
    clean, _ = bench.step(600.0)

    other = sw.StringBench()
    other.set_irradiance(other.uniform(800.0))
    other.tile.V0 = [pf.narrow17(F(-77.0))] * len(other.tile.V0)
    other.tile.r0 = [pf.narrow15(F(5.0))] * len(other.tile.r0)
    dirty, _ = other.step(600.0)
    assert clean == dirty


def test_one_lane_matches_in_the_linear_region():
    # one lane keeps other partial sums, so only the current is compared, to a few ulp
    two = sw.StringBench(lanes=2)
    one = sw.StringBench(lanes=1)
    for bench in (two, one):
        bench.set_irradiance(bench.uniform(800.0))
        for _ in range(3):
            results, _ = bench.step(300.0)
    for (current_two, _), (current_one, _) in zip(two.step(300.0)[0], one.step(300.0)[0]):
        assert abs(V(current_two) - V(current_one)) < 2e-3


def test_norton_sum_order():
    results = [(F(1.0), F(0.5)), (F(2.0 ** -16), ZERO), (F(2.0 ** -16), ZERO), (ZERO, F(0.25))]
    current, conductance = en.Norton().sum(results)
    assert current == pf.F24_ONE
    assert conductance == F(0.75)
    assert en.Norton().sum(None) == (ZERO, ZERO)


# frames

def frame(value):
    word = (ph.frame_float(300.0) << 48) | (ph.frame_float(value) << 32) | (ph.frame_float(300.0) << 16)
    return [word | ph.frame_float(value)] * en.FRAME_BEATS


def test_frame_slots_and_weight():
    store = en.FrameStore()
    store.wstep = F(0.25)
    for index in range(en.FRAME_BEATS):
        store.beat(1, index == en.FRAME_BEATS - 1)
    assert store.ready and not store.two_frames
    store.boundary()
    assert store.w == ZERO and not store.two_frames

    for weight in (0.25, 0.5, 0.75):
        store.boundary()
        assert store.w == F(weight) and not store.frame_late
    store.boundary()
    assert store.w == pf.F24_ONE and store.frame_late
    store.boundary()
    assert store.w == pf.F24_ONE

    for index, beat in enumerate(frame(500.0)):
        store.beat(beat, index == en.FRAME_BEATS - 1)
    store.boundary()
    assert store.two_frames and store.w == ZERO
    assert store.read(0, 0)[2] == F(500.0)


def test_bad_frames_are_discarded():
    store = en.FrameStore()
    for index in range(100):
        store.beat(7, index == 99)
    assert store.frame_error and not store.ready
    for index in range(400):
        store.beat(7, index == 399)
    assert not store.ready
    for index, beat in enumerate(frame(200.0)):
        store.beat(beat, index == en.FRAME_BEATS - 1)
    assert store.ready


# ring, transfers and resets

def configured_engine(enables=0xFF):
    engine = en.Engine()
    engine.wait_ready()
    registers = sw.type_registers()
    registers.update(sw.settings_registers())
    for s in range(32):
        registers[en.STRING_BASE + s] = en.string_word(1, s % 8)
    registers[en.INPUT_ENABLES] = enables
    for address, data in sorted(registers.items()):
        engine.write(address, data)
    assert engine.commit() == 1
    engine.wait_ready()
    return engine


def step(engine, count=1):
    for _ in range(count):
        engine.request([F(600.0)] * 8)
        engine.take_result()


def test_register_widths_and_reads():
    ring = en.RingNode()
    ring.write(0x065, 0xFFFFFFFF)
    ring.write(0x085, 0xFFFFFFFF)
    ring.write(0x0A0, 0x1FF)
    ring.write(0x00B, 5)
    ring.write(0x150, 5)
    assert ring.read(0x065, 0) == 0xFFFFFF
    assert ring.read(0x085, 0) == 0xF
    assert ring.read(0x0A0, 0) == 0xFF
    assert ring.read(0x00B, 0) == 0 and ring.read(0x150, 0) == 0 and ring.read(0x3FF, 0) == 0


def test_commit_at_once_and_refusal():
    engine = configured_engine(0x01)
    assert engine.cfg.applied[0].input_enable[0] and not engine.ring.pending
    assert engine.read(en.HELD_BASE + en.INPUT_ENABLES) == 0x01

    step(engine)
    engine.write(en.INPUT_ENABLES, 0x03)
    engine.request([F(600.0)] * 8)
    assert engine.commit() == 1
    engine.take_result()
    engine.request([F(600.0)] * 8)
    assert engine.commit() == 0
    assert engine.ring.refused and engine.ring.pending


def test_transfer_input_by_input():
    engine = configured_engine(0x01)
    step(engine, 3)
    engine.write(en.INPUT_ENABLES, 0xFF)
    engine.request([F(600.0)] * 8)
    n = engine.link.step - 1
    assert engine.commit() == 1
    engine.take_result()

    # input u switches in the gap of step n+u+1 and is active from step n+u+2
    for u in range(8):
        assert not engine.cfg.step_active(u) or u == 0
        step(engine)
        assert engine.link.step - 1 == n + u + 1
        assert engine.cfg.step_active(u)
        assert engine.tiles[u].cold_request or u == 0
    assert not engine.ring.pending and engine.cfg.transfer is None


def test_periodic_refresh_waits_for_the_transfer():
    engine = configured_engine(0xFF)
    step(engine, 2)
    written = []
    engine.feeder.refresh = lambda u, *rest: written.append(u)
    engine.request([F(600.0)] * 8)
    engine.commit()
    engine.take_result()
    step(engine, 9)
    assert written == [2] + list(range(8)) + [3]


def test_stalled_transfer_finishes_at_once():
    engine = configured_engine(0x01)
    step(engine, 1)
    engine.write(en.INPUT_ENABLES, 0xFF)
    engine.request([F(600.0)] * 8)
    engine.commit()
    engine.take_result()
    step(engine, 2)
    assert engine.cfg.step_active(0) and not engine.cfg.step_active(2)
    engine.idle(1500)
    assert all(engine.cfg.step_active(u) for u in range(8)) and not engine.ring.pending


def test_undetermined_orders_are_refused():
    engine = configured_engine(0x01)
    step(engine, 1)
    engine.idle(600)
    try:
        engine.commit()
    except en.TimingError:
        pass
    else:
        raise AssertionError("a commit 600 cycles after a result was taken")


def test_ring_reset_alone():
    engine = configured_engine(0x01)
    step(engine, 1)
    engine.reset(core=False, ring=True)
    assert engine.read(en.INPUT_ENABLES) == 0
    assert engine.read(en.HELD_BASE + en.INPUT_ENABLES) == 0
    assert engine.cfg.step_active(0)

    # during a pending transfer the held set stays and the transfer completes
    engine.write(en.INPUT_ENABLES, 0x03)
    engine.request([F(600.0)] * 8)
    engine.commit()
    engine.take_result()
    engine.reset(core=False, ring=True)
    assert engine.read(en.HELD_BASE + en.INPUT_ENABLES) == 0x03
    assert engine.read(en.INPUT_ENABLES) == 0 and not engine.ring.refused
    step(engine, 8)
    assert engine.cfg.step_active(1) and not engine.ring.pending


def refused(action, what):
    try:
        action()
    except en.TimingError:
        pass
    else:
        raise AssertionError(what)


def test_pending_shows_the_initialization():
    # pending covers the core's load request, so during an initialization it is set, and a read of it is refused
    # while the model cannot tell whether the initialization has ended; so is a ring reset alone, which keeps the
    # held set only while pending is set
    engine = configured_engine(0x01)
    step(engine, 1)
    engine.reset(core=True, ring=False)
    refused(lambda: engine.read(en.STATUS, en.STATUS_PENDING), "a read of pending during an initialization")
    refused(lambda: engine.reset(core=False, ring=True), "a ring reset alone during an initialization")
    engine.wait_ready()
    engine.idle(400)
    assert engine.read(en.STATUS, en.STATUS_PENDING | en.STATUS_READY) == en.STATUS_READY
    engine.reset(core=False, ring=True)
    assert engine.read(en.HELD_BASE + en.INPUT_ENABLES) == 0 and engine.cfg.step_active(0)


def test_core_reset_alone():
    engine = configured_engine(0x01)
    beat = frame(800.0)
    engine.frame(beat)
    step(engine, 1)
    engine.frame(beat)
    step(engine, 10)
    assert engine.frames.two_frames and engine.link.step == 11
    engine.write(en.INPUT_ENABLES, 0x05)
    engine.reset(core=True, ring=False)
    engine.wait_ready()

    # the held set comes back, frames and steps restart, every string is cold
    assert engine.cfg.step_active(0) and not engine.cfg.step_active(2)
    assert not engine.frames.two_frames and engine.link.step == 0
    assert all(engine.tiles[0].string_unit.cold)
    assert engine.read(en.INPUT_ENABLES) == 0x05


def test_both_resets():
    engine = configured_engine(0x01)
    step(engine, 1)
    engine.reset(core=True, ring=True)
    engine.wait_ready()
    assert not any(engine.cfg.step_active(u) for u in range(8))
    assert engine.read(en.HELD_BASE + en.type_address(0, "rs")) == 0


def late_bit(engine):
    return engine.read(en.STATUS, en.STATUS_STEP_LATE) >> 6


def test_step_late_window():
    engine = configured_engine(0x01)
    voltages = [F(600.0)] * 8
    step(engine)
    assert late_bit(engine) == 0
    for spacing, late in ((600, 0), (1024, 0), (1023, 1)):
        engine.request(voltages, at=1100)
        engine.take_result()
        engine.request(voltages, at=spacing)
        engine.take_result()
        assert late_bit(engine) == late, spacing

    # a ring packet between a result and the next request makes it late
    engine.reset(core=True, ring=False)
    engine.wait_ready()
    step(engine, 2)
    assert late_bit(engine) == 0
    step(engine)
    assert late_bit(engine) == 1


def test_step_late_held_request():
    engine = configured_engine(0x01)
    voltages = [F(600.0)] * 8
    step(engine)
    for taken, late in ((599, 0), (1023, 0), (600, 1)):
        engine.request(voltages)
        engine.offer()
        engine.take_result(at=taken)
        engine.request(voltages, offered=True)
        engine.take_result()
        assert engine.link.step_late == bool(late), taken


def test_step_late_cleared_by_transfers_and_rst_n():
    engine = configured_engine(0x01)
    voltages = [F(600.0)] * 8
    step(engine)
    engine.request(voltages, at=700)
    engine.take_result()
    assert engine.link.step_late

    # rg_rst_n alone keeps it, rst_n clears it and the first request after it is not late
    engine.reset(core=False, ring=True, ring_cycles=4)
    assert late_bit(engine) == 1
    engine.reset(core=True, ring=False)
    assert engine.read(en.STATUS, en.STATUS_STEP_LATE) == 0
    step(engine)
    assert not engine.link.step_late

    # the end of a transfer input by input clears it after the late request of its last switch
    engine.write(en.INPUT_ENABLES, 0x03)
    engine.request(voltages)
    assert engine.commit() == 1
    engine.take_result()
    for _ in range(7):
        engine.request(voltages, at=650)
        engine.take_result()
        assert engine.link.step_late
    engine.request(voltages, at=650)
    engine.take_result()
    assert not engine.ring.pending and not engine.link.step_late

    # so does a commit applied at once
    engine.request(voltages, at=650)
    engine.take_result()
    engine.idle(1100)
    assert engine.link.since is None and engine.commit() == 1
    assert not engine.link.step_late


def test_step_late_left_open_is_refused():
    engine = en.Engine(stream_gaps=True)
    engine.wait_ready()
    voltages = [F(600.0)] * 8
    step(engine)
    engine.frame(frame(800.0))
    step(engine)
    assert engine.link.step_late is None
    for mask in (en.STATUS_STEP_LATE, 0xFFFFFFFF):
        try:
            engine.read(en.STATUS, mask)
        except en.TimingError:
            pass
        else:
            raise AssertionError("a status read of step_late that the stream's gaps leave open")

    # a request that the bench can no longer offer at its cycle, and a read right after an empty step
    engine.reset(core=True, ring=False)
    engine.wait_ready()
    step(engine)
    engine.idle(600)
    for action in (lambda: engine.request(voltages, at=601), lambda: engine.take_result(at=1000)):
        try:
            action()
        except en.TimingError:
            pass
        else:
            raise AssertionError("a request or result at a cycle that the bench has passed")
    engine.request(voltages)
    engine.take_result()
    try:
        engine.read(en.STATUS, en.STATUS_STEP_LATE)
    except en.TimingError:
        pass
    else:
        raise AssertionError("a status read of step_late in the cycles after a request without active inputs")


TESTS = [(name, function) for name, function in sorted(globals().items())
         if name.startswith("test_") and callable(function)]


def main():
    failures = 0
    for name, function in TESTS:
        try:
            function()
        except Exception:
            failures += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("pass %s" % name)
    print("%d of %d model tests failed" % (failures, len(TESTS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
