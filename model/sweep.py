import argparse
import copy
import math
import multiprocessing
import random
import sys
import time
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import engine as en
from model import physics as ph
from model import pvfloat as pf

F = pf.from_float

# four strings of one tile, the last one shaded
SWEEP_TYPES = (0, 2, 5, 7)
SHADED_STRING = 3
SHADED_MODULES = range(4)
SHADED_FRACTION = 0.3

VINS = (6.0, 50.0, 100.0, 200.0, 300.0, 400.0, 500.0, 550.0, 600.0, 650.0, 700.0, 750.0)
PHOTOCURRENT_STEPS = (-1.0, -0.5, 0.5, 1.0)
IRRADIANCE = 800.0
TEMPERATURE = 318.15
SETTLE_STEPS = 12

# pass criteria
TOLERANCE_A = 0.001
CONDUCTANCE_TOLERANCE = 0.02
SWEEP_ITERATIONS = 4


def settings_registers(wstep=ph.WSTEP):
    values = {"imax": ph.IMAX, "dimax": ph.DIMAX, "gceil": ph.GCEIL, "wstep": wstep,
              "tdef": ph.TDEF, "tmin": ph.TMIN, "tmax": ph.TMAX, "tref": ph.TREF}
    return {en.global_address(name): F(value) for name, value in values.items()}


def type_registers(types=range(len(ph.MODULE_TYPES))):
    registers = {}
    for t in types:
        parameters = ph.type_parameters(ph.MODULE_TYPES[t])
        for field in en.TYPE_FIELDS:
            registers[en.type_address(t, field)] = F(parameters[field])
    return registers


def string_irradiance(k, irradiance, shading=True):
    values = [irradiance] * 20
    if shading and k == SHADED_STRING:
        for m in SHADED_MODULES:
            values[m] = irradiance * SHADED_FRACTION
    return values


class StringBench:
    """One tile of four strings driven straight through its configuration and operating-point ports."""

    def __init__(self, types=SWEEP_TYPES, lanes=2, safeguards=True):
        registers = type_registers()
        registers.update(settings_registers())
        for k, t in enumerate(types):
            registers[en.STRING_BASE + k] = en.string_word(1, t)
        registers[en.INPUT_ENABLES] = 1
        self.config = en.Configuration(registers)
        self.types = types
        self.tile = en.Tile(lanes, safeguards)
        self.feeder = en.Feeder()
        for address, data in en.ConfigUnit().tile_writes(self.config, 0, cold=True):
            self.tile.write_cfg(address, data)
        self.irradiance = [0.0] * en.MODULES
        self.temperature = TEMPERATURE
        self.reference = None

    def set_shunt(self, gsh):
        """gsh of every type, written to the tile with a cold start."""
        for parameters in self.config.types:
            parameters["gsh"] = gsh
        for address, data in en.ConfigUnit().tile_writes(self.config, 0, cold=True):
            self.tile.write_cfg(address, data)

    def set_irradiance(self, irradiance, temperature=TEMPERATURE):
        self.irradiance = list(irradiance)
        self.temperature = temperature
        for m in range(en.MODULES):
            parameters = self.config.string_parameters(0, m // 20)
            terms = self.feeder.terms(self.config, parameters, F(irradiance[m]), F(temperature))
            self.tile.write_op(m, self.feeder.word(*terms))

    def uniform(self, irradiance, photocurrent_step=0.0):
        """Irradiance of every module, shaded where it applies, plus a photocurrent step in amperes."""
        values = []
        dt = self.temperature - ph.TREF
        for k, t in enumerate(self.types):
            parameters = ph.type_parameters(ph.MODULE_TYPES[t])
            per_watt = parameters["p0"] + parameters["p1"] * dt
            for g in string_irradiance(k, irradiance):
                values.append(max(0.0, g + photocurrent_step / per_watt))
        return values

    def step(self, vin):
        trace = []
        results = self.tile.step(F(vin), True, trace)
        iterations = [[] for _ in range(en.STRINGS)]
        for k, _, _, current in trace:
            iterations[k].append(pf.to_float(current))
        return results, iterations

    def solvers(self):
        solvers = []
        for k in range(en.STRINGS):
            parameters = self.config.string_parameters(0, k)
            scales = [pf.to_float(parameters["scale%d" % i]) for i in range(3)]
            iph, b, c = [], [], []
            for s in range(en.SUBSTRINGS):
                ip, slope, c_mag = self.tile.operating_point(20 * k + s // 3)
                iph.append(pf.to_float(ip) * scales[s % 3])
                b.append(pf.to_float(slope))
                c.append(-pf.to_float(c_mag))
            solvers.append(ph.StringSolver(iph, b, c, pf.to_float(parameters["rs"]),
                                           pf.to_float(parameters["gsh"]), pf.to_float(self.config.imax)))
        return solvers

    def solutions(self, vin):
        """Solvers, currents and conductances of the float64 solution at vin."""
        # the bisection takes several times as long as a tile step, so it is kept until the terms or Vin change
        key = (vin, tuple(self.tile.op_memory), tuple(self.tile.cfg))
        if self.reference is None or self.reference[0] != key:
            solvers = self.solvers()
            targets = [solver.solve(vin) for solver in solvers]
            conductances = [solver.conductance(target) for solver, target in zip(solvers, targets)]
            self.reference = (key, solvers, targets, conductances)
        return self.reference[1:]


def ulp(value):
    if value <= 0.0:
        return 0.0
    return 2.0 ** (math.floor(math.log2(value)) - pf.FRAC_BITS)


def tolerance(vin, conductance):
    """Current tolerance: TOLERANCE_A plus two ulp of the string voltage seen through the conductance."""
    return TOLERANCE_A + (conductance or 0.0) * 2.0 * ulp(vin)


def iterations_needed(iterations, target, limit):
    """Iterations after which the current stays within tolerance, or None."""
    needed = None
    for j, current in enumerate(iterations):
        if abs(current - target) > limit:
            needed = None
        elif needed is None:
            needed = j + 1
    return needed


def evaluate(bench, vin, results, iterations):
    outcome = []
    for k, (solver, target, target_conductance) in enumerate(zip(*bench.solutions(vin))):
        current = pf.to_float(results[k][0])
        conductance = pf.to_float(results[k][1])
        limit = tolerance(vin, target_conductance)

        # one-sided conductance at a bypass knee: either side is accepted
        if target_conductance is None:
            conductance_error = 0.0 if results[k][1] == bench.config.gceil else 1.0
        else:
            errors = [conductance / target_conductance - 1.0]
            for probe in (current - limit, current, current + limit):
                side = solver.conductance(max(probe, 0.0))
                if side is not None:
                    errors.append(conductance / side - 1.0)
            conductance_error = min(errors, key=abs)

        outcome.append({"current": current, "target": target, "error": current - target,
                        "limit": limit, "conductance_error": conductance_error,
                        "iterations": iterations_needed(iterations[k], target, limit)})
    return outcome


def within(outcome):
    return all(abs(row["error"]) <= row["limit"] for row in outcome)


def settle(bench, vin, limit=SETTLE_STEPS):
    for n in range(1, limit + 1):
        results, iterations = bench.step(vin)
        outcome = evaluate(bench, vin, results, iterations)
        if within(outcome):
            return n, outcome
    return None, outcome


def sweep_vin(vin, lanes=2):
    bench = StringBench(lanes=lanes)
    bench.set_irradiance(bench.uniform(IRRADIANCE))
    steps, _ = settle(bench, vin)
    rows = []
    for photocurrent_step in PHOTOCURRENT_STEPS:
        trial = copy.deepcopy(bench)
        trial.set_irradiance(trial.uniform(IRRADIANCE, photocurrent_step))
        results, iterations = trial.step(vin)
        outcome = evaluate(trial, vin, results, iterations)
        needed = [row["iterations"] for row in outcome]
        passed = (steps is not None and all(n is not None and n <= SWEEP_ITERATIONS for n in needed)
                  and all(abs(row["conductance_error"]) <= CONDUCTANCE_TOLERANCE for row in outcome))
        rows.append({"vin": vin, "step": photocurrent_step, "settle": steps, "outcome": outcome,
                     "iterations": None if None in needed else max(needed), "passed": passed})
    return rows


# limit cases in order on one tile: name, Vin, irradiance, fresh (cold) tile
LIMIT_PHASES = (
    ("cold start", 600.0, IRRADIANCE, True),
    ("daylight short circuit", 0.0, IRRADIANCE, False),
    ("Vin = -1 mV in daylight", -0.001, IRRADIANCE, False),
    ("all bypassed, Vin back to 600 V", 600.0, IRRADIANCE, False),
    ("zero irradiance", 600.0, 0.0, False),
    ("night, Vin = 0", 0.0, 0.0, False),
    ("night, Vin = -1 mV", -0.001, 0.0, False),
    ("sunrise at Vin = 0", 0.0, IRRADIANCE, False),
    ("back to normal operation", 600.0, IRRADIANCE, False),
    ("cold start in low light", 300.0, 100.0, True),
)

# a limit case must settle before the input's next refresh
LIMIT_STEPS = 8

# a cloud at Vin = 0 leaves every substring bypassed, then Vin goes above open circuit
CLOUD_IRRADIANCE = 150.0
ABOVE_OPEN_CIRCUIT = 900.0


def run_limits(lanes=2):
    rows = []
    for name, vin, irradiance, fresh in LIMIT_PHASES:
        if fresh:
            bench = StringBench(lanes=lanes)
            imax = bench.config.imax
        bench.set_irradiance(bench.uniform(irradiance))
        at_imax = 0
        steps = None
        for n in range(1, LIMIT_STEPS + 1):
            results, iterations = bench.step(vin)
            outcome = evaluate(bench, vin, results, iterations)
            if any(current == imax for current, _ in results):
                at_imax += 1
            if within(outcome):
                steps = n
                break
        rows.append({"name": name, "vin": vin, "irradiance": irradiance, "steps": steps, "outcome": outcome,
                     "at_imax": at_imax, "passed": steps is not None})
    return rows


def run_above_open_circuit(lanes=2):
    bench = StringBench(lanes=lanes)
    bench.set_irradiance(bench.uniform(IRRADIANCE))
    settle(bench, 0.0)
    bench.set_irradiance(bench.uniform(CLOUD_IRRADIANCE))
    bench.step(0.0)
    bypassed = all(pf.f24_is_zero(sr) for sr in bench.tile.string_unit.SR)
    steps = None
    at_imax = 0
    for n in range(1, LIMIT_STEPS + 1):
        results, iterations = bench.step(ABOVE_OPEN_CIRCUIT)
        outcome = evaluate(bench, ABOVE_OPEN_CIRCUIT, results, iterations)
        at_imax += any(current == bench.config.imax for current, _ in results)
        if within(outcome):
            steps = n
            break
    return {"name": "all bypassed at 0 V, Vin above open circuit", "vin": ABOVE_OPEN_CIRCUIT,
            "irradiance": CLOUD_IRRADIANCE, "steps": steps, "outcome": outcome, "at_imax": at_imax,
            "passed": bypassed and steps is not None}


# start states for the grid
GRID_STARTS = (("cold", None), ("dark", 0.0), ("800 W/m2", 800.0))
GRID_IRRADIANCE = (30.0, 100.0, 300.0, 800.0, 1100.0)
GRID_VINS = (0.0, 100.0, 300.0, 500.0, 600.0, 700.0)
GRID_STEPS = 16


def settle_from(start, irradiance, vin, lanes=2):
    bench = StringBench(lanes=lanes)
    if start is not None:
        bench.set_irradiance(bench.uniform(start))
        for _ in range(SETTLE_STEPS):
            bench.step(vin)
    bench.set_irradiance(bench.uniform(irradiance))
    steps = None
    for n in range(1, GRID_STEPS + 1):
        results, iterations = bench.step(vin)
        if within(evaluate(bench, vin, results, iterations)):
            steps = steps or n
        else:
            steps = None
    return steps


# partial shading: the strings settle from a warm start at a new Vin within LIMIT_STEPS and stay there
SHADED_STEPS = 16
SHADED_SETTLE_VIN = 300.0
SHADED_TEMPERATURE = 298.15
SHADED_LOW_VIN = 111.0

# random arrays at 5% of their lowest open-circuit voltage, from two seed streams
LOW_VIN_FRACTION = 0.05
LOW_VIN_SEEDS = (range(0, 320), range(5000, 5320))

# random arrays with every type's gsh at the lower bound of the register table, each with its terms written again
# unchanged before one of steps 1 to 7, as the engine's refresh does
SHUNT_BOUND = 2.0 ** -10
SHUNT_BOUND_SEEDS = range(10000, 10080)

# random arrays settled at a Vin of 50 to 650 V, then every irradiance 2 to 15% lower or higher for one step
CHANGE_SEEDS = range(20000, 20200)
CHANGE_VINS = (50.0, 650.0)
CHANGE_TEMPERATURES = (270.0, 330.0)
CHANGE_FRACTIONS = (0.02, 0.15)
CHANGE_SETTLE_STEPS = 26


def mono_aged_case():
    """Four strings of type 6 with modules 0 and 1 at 100 W/m2 and the rest at 1000 W/m2, settled at 750 V."""
    bench = StringBench(types=(6, 6, 6, 6))
    irradiance = []
    for _ in range(en.STRINGS):
        irradiance += [100.0, 100.0] + [1000.0] * 18
    bench.set_irradiance(irradiance, SHADED_TEMPERATURE)
    for _ in range(12):
        bench.step(750.0)
    return bench, 100.0


# modules 0 to 19 of every string of the named cases, in W/m2
PERC_SHADED = (1021.75, 102.875, 670.0, 793.75, 268.5, 226.5, 953.5, 790.5, 987.75, 1012.25, 902.5, 1039.5,
               204.9375, 675.75, 895.75, 801.25, 1066.5, 815.0, 809.0, 948.75)
MONO_BEFORE = (616.0, 718.75, 928.0, 605.25, 769.5, 698.25, 917.25, 1080.0, 208.375, 1098.5, 919.25, 780.25,
               1018.25, 662.75, 681.75, 879.75, 883.0, 1052.5, 613.25, 977.0)
MONO_AFTER = (561.75, 655.5, 846.25, 552.0, 701.75, 636.75, 836.5, 985.0, 190.0625, 1001.75, 838.25, 711.5,
              928.75, 604.5, 621.75, 802.25, 805.25, 960.0, 559.25, 891.0)


def perc_low_vin_case():
    """Four shaded strings of type 2 settled at 300 V and moved to 36.68 V. With the bounds cleared at every step
    the current cycled between 9.4 and 10.9 A around 9.97 A."""
    bench = StringBench(types=(2, 2, 2, 2))
    bench.set_irradiance(PERC_SHADED * en.STRINGS, SHADED_TEMPERATURE)
    for _ in range(16):
        bench.step(SHADED_SETTLE_VIN)
    return bench, pf.to_float(0x4212BA)


def mono_fall_case():
    """Four shaded strings of type 0 at 301.75 K settled at 525.05 V, with the irradiance then 8.8% lower. The
    start ceiling, taken from the current before the fall, held the first step at 4.71 A against 5.41 A."""
    bench = StringBench(types=(0, 0, 0, 0))
    vin = pf.to_float(0x440343)
    bench.set_irradiance(MONO_BEFORE * en.STRINGS, 301.75)
    for _ in range(26):
        bench.step(vin)
    bench.set_irradiance(MONO_AFTER * en.STRINGS, 301.75)
    return bench, vin


def random_array(rng):
    """Random types, 600 to 1100 W/m2, 15% of the modules shaded to 10 to 50%."""
    types = tuple(rng.randrange(len(ph.MODULE_TYPES)) for _ in range(en.STRINGS))
    irradiance = []
    for _ in range(en.MODULES):
        g = rng.uniform(600.0, 1100.0)
        if rng.random() < 0.15:
            g *= rng.uniform(0.1, 0.5)
        irradiance.append(g)
    return types, irradiance


def open_circuit(bench):
    return min(solver.voltage(0.0) for solver in bench.solvers())


def settled_array(rng, gsh=None):
    types, irradiance = random_array(rng)
    bench = StringBench(types=types)
    if gsh is not None:
        bench.set_shunt(gsh)
    bench.set_irradiance(irradiance, SHADED_TEMPERATURE)
    for _ in range(12):
        bench.step(SHADED_SETTLE_VIN)
    return bench


def shaded_array(seed):
    """A random array settled at 300 V, then a Vin below 111 V for even seeds and up to the lowest string
    open-circuit voltage for odd ones."""
    rng = random.Random(seed)
    bench = settled_array(rng)
    vin = rng.uniform(0.0, SHADED_LOW_VIN if seed % 2 == 0 else open_circuit(bench))
    return bench, vin


def low_vin_array(seed):
    bench = settled_array(random.Random(seed))
    return bench, LOW_VIN_FRACTION * open_circuit(bench)


def shunt_bound_array(seed):
    rng = random.Random(seed)
    bench = settled_array(rng, F(SHUNT_BOUND))
    return bench, rng.uniform(0.0, open_circuit(bench))


def shaded_run(name, build, argument, refresh=None):
    """Steps to settle for good (None if not within SHADED_STEPS), the worst error at the end, and Vin. The terms
    are written again unchanged before step refresh."""
    bench, vin = build(*argument)
    settled = None
    for n in range(1, SHADED_STEPS + 1):
        if n == refresh:
            for m in range(en.MODULES):
                bench.tile.write_op(m, bench.tile.op_memory[m])
        results, iterations = bench.step(vin)
        outcome = evaluate(bench, vin, results, iterations)
        if within(outcome):
            settled = settled or n
        else:
            settled = None
    worst = max(outcome, key=lambda item: abs(item["error"]) / item["limit"])
    return {"name": name, "vin": vin, "types": bench.types, "steps": settled, "worst": worst,
            "currents": [item["current"] for item in outcome],
            "passed": settled is not None and settled <= LIMIT_STEPS}


# the engine writes each enabled input's terms again unchanged every eight steps, which makes the next step fresh;
# the moved arrays below run once at each phase of that refresh
REFRESH_EVERY = 8
REFRESH_SEEDS = (range(30000, 30024), range(31000, 31024))

# modules 0 to 19 of every string of the named cases at a high Vin, in W/m2, with the type registers of the case
# that differ from the reference model's
PERC_HIGH_VIN = (1052.0, 848.25, 779.75, 873.75, 1064.5, 1077.0, 111.71875, 116.375, 626.5, 892.0, 160.125, 987.5,
                 923.0, 645.0, 730.5, 1086.5, 782.0, 850.75, 855.25, 1000.25)
PERC_HIGH_VIN_REGISTERS = {"c0": 0xC2091F, "c1": 0x3E72B4}
GSH_BOUND_SHADED = (876.25, 506.375, 788.75, 991.0, 1026.0, 140.8125, 892.25, 874.5, 996.25, 685.75, 873.75, 899.0,
                    133.3125, 791.0, 1021.5, 1011.25, 949.75, 986.5, 66.3125, 1060.0)
GSH_BOUND_REGISTERS = {"c0": 0xC1FD71, "c1": 0x3E564F, "gsh": 0x3A8000}
NAMED_TEMPERATURE = 298.125


def named_bench(string_type, registers, irradiance, vin):
    """Four strings of one type with some of its registers set, settled at 300 V over sixteen steps."""
    bench = StringBench(types=(string_type,) * en.STRINGS)
    bench.config.types[string_type].update(registers)
    for address, data in en.ConfigUnit().tile_writes(bench.config, 0, cold=True):
        bench.tile.write_cfg(address, data)
    bench.set_irradiance(irradiance * en.STRINGS, NAMED_TEMPERATURE)
    for _ in range(16):
        bench.step(SHADED_SETTLE_VIN)
    return bench, vin


def perc_high_vin_case():
    """Four shaded strings of type 2 moved from 300 V to 680.97 V. Where the refresh made the fifth step fresh, a
    low bound taken on an overstated SV held the current 16 mA above the solution until step 9."""
    return named_bench(2, PERC_HIGH_VIN_REGISTERS, PERC_HIGH_VIN, pf.to_float(0x442A3E))


def gsh_bound_case():
    """Four shaded strings of type 3 at a gsh of 2^-10 S moved from 300 V to 762.41 V. A substring started at its
    ceiling overstated SV in step 8, and the low bound it set held the string until step 9 or 10."""
    return named_bench(3, GSH_BOUND_REGISTERS, GSH_BOUND_SHADED, pf.to_float(0x443E9A))


def moved_array(seed, gsh=None):
    """A random array settled at 300 V, then a Vin up to the lowest string open-circuit voltage."""
    rng = random.Random(seed)
    bench = settled_array(rng, gsh)
    return bench, rng.uniform(0.0, open_circuit(bench))


def moved_array_at_bound(seed):
    return moved_array(seed, F(SHUNT_BOUND))


def refresh_run(name, build, argument):
    """shaded_run at every phase of the engine's refresh: the row of the phase that settles last."""
    bench, vin = build(*argument)
    rows = []
    for phase in range(REFRESH_EVERY):
        trial = copy.deepcopy(bench)
        settled = None
        for n in range(1, SHADED_STEPS + 1):
            if (n - 1) % REFRESH_EVERY == phase:
                for m in range(en.MODULES):
                    trial.tile.write_op(m, trial.tile.op_memory[m])
            results, iterations = trial.step(vin)
            outcome = evaluate(trial, vin, results, iterations)
            settled = (settled or n) if within(outcome) else None
        worst = max(outcome, key=lambda item: abs(item["error"]) / item["limit"])
        rows.append({"name": name, "vin": vin, "types": bench.types, "steps": settled, "worst": worst,
                     "currents": [item["current"] for item in outcome], "phase": phase,
                     "passed": settled is not None and settled <= LIMIT_STEPS})
    row = max(rows, key=lambda item: (item["steps"] is None, item["steps"] or 0))
    row = dict(row, phases=[item["steps"] for item in rows], passed=all(item["passed"] for item in rows))
    return row


def photocurrent_step_run(name, build, argument):
    """Iterations of one step after new terms until each string stays within tolerance."""
    bench, vin = build(*argument)
    results, iterations = bench.step(vin)
    outcome = evaluate(bench, vin, results, iterations)
    worst = max(outcome, key=lambda item: abs(item["error"]) / item["limit"])
    needed = [item["iterations"] for item in outcome]
    return {"name": name, "vin": vin, "types": bench.types, "iterations": needed, "worst": worst,
            "currents": [item["current"] for item in outcome],
            "passed": all(n is not None and n <= SWEEP_ITERATIONS for n in needed)}


def change_run(seed, safeguards):
    """A random array at a random temperature, settled at a random Vin, then every irradiance lower (fall) and
    higher (rise) by the same fraction, each for one step from a copy of the settled tile."""
    rng = random.Random(seed)
    types, irradiance = random_array(rng)
    temperature = rng.uniform(*CHANGE_TEMPERATURES)
    fraction = rng.uniform(*CHANGE_FRACTIONS)
    bench = StringBench(types=types, safeguards=safeguards)
    bench.set_irradiance(irradiance, temperature)
    vin = rng.uniform(CHANGE_VINS[0], min(CHANGE_VINS[1], open_circuit(bench)))
    for _ in range(CHANGE_SETTLE_STEPS):
        bench.step(vin)

    run = {"seed": seed, "types": types, "vin": vin, "temperature": temperature, "fraction": fraction}
    for change, scale in (("fall", 1.0 - fraction), ("rise", 1.0 + fraction)):
        trial = copy.deepcopy(bench)
        trial.set_irradiance([g * scale for g in irradiance], temperature)
        results, iterations = trial.step(vin)
        run[change] = [item["iterations"] for item in evaluate(trial, vin, results, iterations)]
    return run


def missed(needed):
    return sum(n is None or n > SWEEP_ITERATIONS for n in needed)


class Finished:
    def __init__(self, results):
        self.results = results

    def get(self):
        return self.results


def submit(pool, function, arguments):
    """function over the argument tuples, on the pool where there is one; get() returns the results in order."""
    if pool is None:
        return Finished([function(*item) for item in arguments])
    return pool.starmap_async(function, arguments, chunksize=1)


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def milliamperes(value):
    return "%+.2f" % (1000.0 * value)


def worst_text(worst):
    return "%s / %.2f" % (milliamperes(worst["error"]), 1000 * worst["limit"])


def currents_text(currents):
    return " ".join("%.3f" % current for current in currents)


def types_text(types):
    return " ".join(str(t) for t in types)


def seeds_text(seeds):
    return "%d to %d" % (seeds[0], seeds[-1])


def shaded_lines(rows):
    return [(row["name"], types_text(row["types"]), "%.1f" % row["vin"], row["steps"] or "never",
             currents_text(row["currents"]), worst_text(row["worst"]), "pass" if row["passed"] else "FAIL")
            for row in rows]


SHADED_HEADER = ("case", "types", "Vin (V)", "steps", "I of strings 0 to 3 (A)", "worst dI / limit (mA)", "result")


def settle_counts(rows):
    """Arrays that settled in 1, 2, 3, 4 and 5 to 8 steps."""
    counts = [0] * 5
    for row in rows:
        if row["passed"]:
            counts[min(row["steps"], 5) - 1] += 1
    return " ".join(str(count) for count in counts)


def set_tolerance(tolerance_ma):
    global TOLERANCE_A
    TOLERANCE_A = tolerance_ma / 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--detail", action="store_true", help="print every string of every case")
    parser.add_argument("--tolerance-ma", type=float, default=1000 * TOLERANCE_A)
    parser.add_argument("--grid", action="store_true", help="also settle from three start states over a grid")
    parser.add_argument("--no-shaded", dest="shaded", action="store_false",
                        help="leave out every partially shaded case")
    parser.add_argument("--arrays", type=int, default=16, help="random partially shaded arrays of the first table")
    parser.add_argument("-j", type=int, default=8, help="processes")
    arguments = parser.parse_args()
    set_tolerance(arguments.tolerance_ma)
    lanes = arguments.lanes

    # the longest tasks go first
    start = time.time()
    pool = None
    if arguments.j > 1:
        pool = multiprocessing.Pool(arguments.j, set_tolerance, (arguments.tolerance_ma,))
    limits = submit(pool, run_limits, [(lanes,)])
    sweep = submit(pool, sweep_vin, [(vin, lanes) for vin in VINS])
    above = submit(pool, run_above_open_circuit, [(lanes,)])
    if arguments.shaded:
        named = submit(pool, shaded_run, [("type 2 shaded at 36.7 V", perc_low_vin_case, ())])
        named_step = submit(pool, photocurrent_step_run, [("type 0 shaded, 8.8% fall at 525 V", mono_fall_case, ())])
        changes = submit(pool, change_run, [(seed, safeguards) for seed in CHANGE_SEEDS
                                            for safeguards in (True, False)])
        shaded = submit(pool, shaded_run, [("type 6, modules 0 and 1 at 100 W/m2", mono_aged_case, ())]
                        + [("random array %d" % seed, shaded_array, (seed,)) for seed in range(arguments.arrays)])
        low_vin = [submit(pool, shaded_run, [("seed %d" % seed, low_vin_array, (seed,)) for seed in seeds])
                   for seeds in LOW_VIN_SEEDS]
        shunt = submit(pool, shaded_run, [("seed %d" % seed, shunt_bound_array, (seed,), seed % 7 + 1)
                                               for seed in SHUNT_BOUND_SEEDS])
        refreshed = [submit(pool, refresh_run, [("seed %d" % seed, build, (seed,)) for seed in seeds])
                     for build, seeds in zip((moved_array, moved_array_at_bound), REFRESH_SEEDS)]
        named_refresh = submit(pool, refresh_run, [("type 2 shaded at 681.0 V", perc_high_vin_case, ()),
                                                   ("type 3 shaded at 762.4 V, gsh 2^-10 S", gsh_bound_case, ())])
    if arguments.grid:
        grid_jobs = submit(pool, settle_from, [(level, irradiance, vin, lanes) for _, level in GRID_STARTS
                                               for irradiance in GRID_IRRADIANCE for vin in GRID_VINS])

    sweep = [row for rows in sweep.get() for row in rows]
    limits = limits.get()[0] + above.get()
    print("Photocurrent steps around a converged point, %g W/m2, %.2f K, strings of types %s, "
          "string %d shaded (modules 0 to 3 at %d%%)" % (IRRADIANCE, TEMPERATURE, SWEEP_TYPES, SHADED_STRING,
                                                           100 * SHADED_FRACTION))
    print()
    lines = []
    for row in sweep:
        worst = max(row["outcome"], key=lambda item: abs(item["error"]) / item["limit"])
        worst_g = max(abs(item["conductance_error"]) for item in row["outcome"])
        lines.append(("%g" % row["vin"], "%+g" % row["step"], row["settle"] or "-",
                      currents_text(item["current"] for item in row["outcome"]), worst_text(worst),
                      "%.2f" % (100 * worst_g), row["iterations"] or "-", "pass" if row["passed"] else "FAIL"))
    print(table(("Vin (V)", "dIph (A)", "settle", "I of strings 0 to 3 (A)", "worst dI / limit (mA)", "worst dG (%)",
                 "iterations", "result"), lines))
    print()

    lines = []
    for row in limits:
        worst = max(row["outcome"], key=lambda item: abs(item["error"]) / item["limit"])
        lines.append((row["name"], "%g" % row["vin"], "%g" % row["irradiance"], row["steps"] or "-",
                      currents_text(item["current"] for item in row["outcome"]), worst_text(worst), row["at_imax"],
                      "pass" if row["passed"] else "FAIL"))
    print(table(("case", "Vin (V)", "G (W/m2)", "steps", "I of strings 0 to 3 (A)", "worst dI / limit (mA)",
                 "steps at Imax", "result"), lines))

    failures = sum(not row["passed"] for row in sweep + limits)
    cases = len(sweep) + len(limits)
    if arguments.shaded:
        shaded = shaded.get()
        print()
        print("Partial shading: steps from a warm start at a new Vin until every string stays within tolerance "
              "(of %d, limit %d)" % (SHADED_STEPS, LIMIT_STEPS))
        print()
        print(table(SHADED_HEADER, shaded_lines(shaded)))

        # random arrays at low Vin and at the shunt bound
        low_vin = [jobs.get() for jobs in low_vin]
        shunt = shunt.get()
        sets = [("5%% of open circuit, seeds %s" % seeds_text(seeds), rows)
                for seeds, rows in zip(LOW_VIN_SEEDS, low_vin)]
        sets.append(("gsh of 2^-10 S, seeds %s" % seeds_text(SHUNT_BOUND_SEEDS), shunt))
        print()
        print("Random shaded arrays settled at %g V and moved to a new Vin: arrays that settle within %d steps and "
              "stay through step %d" % (SHADED_SETTLE_VIN, LIMIT_STEPS, SHADED_STEPS))
        print()
        lines = []
        for label, rows in sets:
            worst = max((row["worst"] for row in rows), key=lambda item: abs(item["error"]) / item["limit"])
            failed = sum(not row["passed"] for row in rows)
            lines.append((label, len(rows), "%.1f to %.1f" % (min(row["vin"] for row in rows),
                                                               max(row["vin"] for row in rows)),
                          settle_counts(rows), worst_text(worst), failed, "FAIL" if failed else "pass"))
        print(table(("arrays", "count", "Vin (V)", "settled in 1 2 3 4 5-8 steps", "worst dI / limit (mA)",
                     "failed", "result"), lines))
        refreshed = [jobs.get() for jobs in refreshed]
        refresh_sets = [("gsh of each type, seeds %s" % seeds_text(REFRESH_SEEDS[0]), refreshed[0]),
                        ("gsh of 2^-10 S, seeds %s" % seeds_text(REFRESH_SEEDS[1]), refreshed[1])]
        print()
        print("Random shaded arrays settled at %g V and moved to a Vin up to the lowest open-circuit voltage, each run "
              "at every one of the %d phases of the refresh: arrays that settle within %d steps at every phase and "
              "stay through step %d" % (SHADED_SETTLE_VIN, REFRESH_EVERY, LIMIT_STEPS, SHADED_STEPS))
        print()
        lines = []
        for label, rows in refresh_sets:
            worst = max((row["worst"] for row in rows), key=lambda item: abs(item["error"]) / item["limit"])
            failed = sum(not row["passed"] for row in rows)
            lines.append((label, len(rows), "%.1f to %.1f" % (min(row["vin"] for row in rows),
                                                               max(row["vin"] for row in rows)),
                          settle_counts(rows), worst_text(worst), failed, "FAIL" if failed else "pass"))
        print(table(("arrays", "count", "Vin (V)", "last phase settled in 1 2 3 4 5-8 steps",
                     "worst dI / limit (mA)", "failed", "result"), lines))
        sets += refresh_sets
        failed_rows = [row for _, rows in sets for row in rows if not row["passed"]]
        if failed_rows:
            print()
            print(table(SHADED_HEADER, shaded_lines(failed_rows)))

        # falls and rises against release 1.4's iteration
        runs = changes.get()
        mended, release = runs[0::2], runs[1::2]
        print()
        print("Random shaded arrays at %g to %g K settled at %g to %g V, then every irradiance %g to %g%% lower or "
              "higher: strings not within tolerance after %d iterations of that step" % (
                  CHANGE_TEMPERATURES + CHANGE_VINS + tuple(100 * f for f in CHANGE_FRACTIONS) + (SWEEP_ITERATIONS,)))
        print()
        lines = []
        worse = []
        for change in ("fall", "rise"):
            missed_mended = sum(missed(run[change]) for run in mended)
            missed_release = sum(missed(run[change]) for run in release)
            worse.append(missed_mended > missed_release)
            needed = [n for run in mended for n in run[change] if n is not None]
            lines.append((change, len(mended), en.STRINGS * len(mended), max(needed), missed_mended, missed_release,
                          "FAIL" if worse[-1] else "pass"))
        print(table(("change", "arrays", "strings", "most iterations", "missed", "missed by release 1.4", "result"),
                    lines))
        lines = []
        for ours, theirs in zip(mended, release):
            for change in ("fall", "rise"):
                if missed(ours[change]) > missed(theirs[change]):
                    lines.append(("seed %d" % ours["seed"], change, types_text(ours["types"]), "%.1f" % ours["vin"],
                                  "%.2f" % ours["temperature"], "%.1f" % (100 * ours["fraction"]),
                                  " ".join(str(n or "-") for n in ours[change]),
                                  " ".join(str(n or "-") for n in theirs[change])))
        if lines:
            print()
            print("Cases in which more strings miss than with release 1.4's iteration, with the iterations of each "
                  "string")
            print()
            print(table(("case", "change", "types", "Vin (V)", "T (K)", "change (%)", "iterations",
                         "release 1.4"), lines))

        # named cases
        named = named.get()[0]
        named_step = named_step.get()[0]
        needed = named_step["iterations"]
        print()
        print("Named cases: steps to settle within %d and stay through step %d, or iterations of the step after the "
              "change until every string stays within tolerance (limit %d)" % (LIMIT_STEPS, SHADED_STEPS,
                                                                                SWEEP_ITERATIONS))
        print()
        lines = [(named["name"], types_text(named["types"]), "%.2f" % named["vin"], "steps",
                  named["steps"] or "never", currents_text(named["currents"]), worst_text(named["worst"]),
                  "pass" if named["passed"] else "FAIL"),
                 (named_step["name"], types_text(named_step["types"]), "%.2f" % named_step["vin"], "iterations",
                  "never" if None in needed else max(needed), currents_text(named_step["currents"]),
                  worst_text(named_step["worst"]), "pass" if named_step["passed"] else "FAIL")]
        named_refresh = named_refresh.get()
        for row in named_refresh:
            lines.append((row["name"], types_text(row["types"]), "%.2f" % row["vin"], "steps, last of 8 phases",
                          row["steps"] or "never", currents_text(row["currents"]), worst_text(row["worst"]),
                          "pass" if row["passed"] else "FAIL"))
        print(table(("case", "types", "Vin (V)", "measure", "value", "I of strings 0 to 3 (A)",
                     "worst dI / limit (mA)", "result"), lines))
        for row in named_refresh:
            print("%s: steps to settle at refresh phases 0 to 7: %s" % (
                row["name"], " ".join(str(n or "never") for n in row["phases"])))

        moved = shaded + [row for _, rows in sets for row in rows] + [named, named_step] + named_refresh
        failures += sum(not row["passed"] for row in moved) + sum(worse)
        cases += len(moved) + len(worse)

    if arguments.grid:
        results = iter(grid_jobs.get())
        grid = [(label, irradiance, [next(results) for _ in GRID_VINS]) for label, _ in GRID_STARTS
                for irradiance in GRID_IRRADIANCE]
        print()
        print("Steps to settle and stay settled (of %d) after a change from each start state" % GRID_STEPS)
        print()
        lines = [(label, "%g" % irradiance) + tuple(steps or "never" for steps in row)
                 for label, irradiance, row in grid]
        print(table(("start", "G (W/m2)") + tuple("%g V" % vin for vin in GRID_VINS), lines))
        failures += sum(steps is None for _, _, row in grid for steps in row)
        cases += sum(len(row) for _, _, row in grid)

    if pool is not None:
        pool.close()
        pool.join()

    if arguments.detail:
        print()
        for row in sweep:
            for k, item in enumerate(row["outcome"]):
                print("%6g %+5g string %d  I %.5f  ref %.5f  dG %+.3f%%  iterations %s" % (
                    row["vin"], row["step"], k, item["current"], item["target"],
                    100 * item["conductance_error"], item["iterations"]))

    print()
    print("tolerance: %.1f mA plus two ulp of Vin times the conductance on the current, %.0f%% on the "
          "conductance; %d of %d cases failed; %.1f s with -j %d" % (
              1000 * TOLERANCE_A, 100 * CONDUCTANCE_TOLERANCE, failures, cases, time.time() - start, arguments.j))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
