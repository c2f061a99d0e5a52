import math
from collections import namedtuple

from model import pvfloat as pf
from model.pvfloat import fadd, fmul, fsub, recip

ZERO = pf.F24_ZERO
INPUTS = 8
STRINGS = 4
MODULES = 20 * STRINGS
SUBSTRINGS = 60
ITERATIONS = 4
FRAME_BEATS = 320

# register map of the ring node
TYPE_FIELDS = ("rs", "gsh", "scale0", "scale1", "scale2", "vmax", "p0", "p1", "kb", "c0", "c1")
GLOBAL_FIELDS = ("imax", "dimax", "gceil", "wstep", "tdef", "tmin", "tmax", "tref")
TYPES = 8
TYPE_STRIDE = 16
STRING_BASE = 0x080
INPUT_ENABLES = 0x0A0
GLOBAL_BASE = 0x0A1
HELD_BASE = 0x100
STATUS = 0x200

# status bits
STATUS_PENDING = 1 << 0
STATUS_REFUSED = 1 << 1
STATUS_FRAME_LATE = 1 << 2
STATUS_FRAME_ERROR = 1 << 3
STATUS_READY = 1 << 4
STATUS_TWO_FRAMES = 1 << 5
STATUS_STEP_LATE = 1 << 6

# request spacing of the link
STEP_SPACING = 600
IDLE_CYCLES = 1024

# tile configuration addresses
CFG_ENABLE, CFG_RS, CFG_GSH, CFG_SCALE0, CFG_SCALE1, CFG_SCALE2, CFG_VMAX = range(7)
CFG_IMAX = 7
CFG_DIMAX = 15
CFG_GCEIL = 23
CFG_CONTROL = 31


class TimingError(Exception):
    """The event order leaves the outcome to the clock-domain crossings."""


def register_width(address):
    if address < STRING_BASE:
        return 24 if address % TYPE_STRIDE < len(TYPE_FIELDS) else 0
    if address < INPUT_ENABLES:
        return 4
    if address == INPUT_ENABLES:
        return 8
    if address < GLOBAL_BASE + len(GLOBAL_FIELDS):
        return 24
    return 0


def type_address(t, field):
    return TYPE_STRIDE * t + TYPE_FIELDS.index(field)


def global_address(name):
    return GLOBAL_BASE + GLOBAL_FIELDS.index(name)


def string_word(enable, type_index):
    return (enable & 1) | ((type_index & 7) << 1)


class Configuration:
    def __init__(self, registers=None):
        registers = registers or {}
        self.types = []
        for t in range(TYPES):
            base = TYPE_STRIDE * t
            self.types.append({name: registers.get(base + i, 0) for i, name in enumerate(TYPE_FIELDS)})
        words = [registers.get(STRING_BASE + s, 0) for s in range(INPUTS * STRINGS)]
        self.string_enable = [word & 1 for word in words]
        self.string_type = [(word >> 1) & 7 for word in words]
        enables = registers.get(INPUT_ENABLES, 0)
        self.input_enable = [(enables >> u) & 1 for u in range(INPUTS)]
        for i, name in enumerate(GLOBAL_FIELDS):
            setattr(self, name, registers.get(GLOBAL_BASE + i, 0))

    def string_parameters(self, u, k):
        return self.types[self.string_type[STRINGS * u + k]]

    def needs_cold_start(self, new, u):
        if new.input_enable[u] and not self.input_enable[u]:
            return True
        strings = range(STRINGS * u, STRINGS * (u + 1))
        return any(self.string_enable[s] != new.string_enable[s] or self.string_type[s] != new.string_type[s]
                   for s in strings)


class RingNode:
    """pending is status bit 0 once the handshake has come to rest: set from an accepted commit until the core's
    acknowledgement. In the design it also covers the tail of the handshake after the acknowledgement and every load
    of the held set by the core (so every initialization), which the Engine's timing checks keep reads away from."""

    def __init__(self):
        self.pending = False
        self.held_set = {}
        self.reset()

    def reset(self):
        # a ring reset keeps the held set only if pending is set when it begins
        self.write_set = {}
        self.refused = False
        if not self.pending:
            self.held_set = {}

    def write(self, address, data):
        width = register_width(address)
        if width:
            self.write_set[address] = data & ((1 << width) - 1)

    def read(self, address, core_status):
        if address < HELD_BASE:
            return self.write_set.get(address, 0)
        if address < STATUS:
            return self.held_set.get(address - HELD_BASE, 0)
        if address == STATUS:
            return (STATUS_PENDING if self.pending else 0) | (STATUS_REFUSED if self.refused else 0) | core_status
        return 0

    def commit(self):
        if self.pending:
            self.refused = True
            return False
        self.held_set = dict(self.write_set)
        self.refused = False
        self.pending = True
        return True

    def acknowledge(self):
        self.pending = False


class FrameStore:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [[0] * FRAME_BEATS for _ in range(3)]
        self.valid = [False] * 3
        self.recv, self.cur, self.prev = 0, 1, 2
        self.ready = False
        self.position = 0
        self.dropping = False
        self.w = ZERO
        self.wstep = ZERO
        self.frame_late = False
        self.frame_error = False

    @property
    def two_frames(self):
        return self.valid[self.prev] and self.valid[self.cur]

    def beat(self, data, last):
        if self.ready:
            raise TimingError("beat offered while a frame is ready, the stream would stall")

        # long frame tail
        if self.dropping:
            if last:
                self.dropping = False
            return

        self.slots[self.recv][self.position] = data
        self.valid[self.recv] = False
        if last and self.position == FRAME_BEATS - 1:
            self.valid[self.recv] = True
            self.ready = True
            self.position = 0
        elif last:
            self.frame_error = True
            self.position = 0
        elif self.position == FRAME_BEATS - 1:
            self.frame_error = True
            self.dropping = True
            self.position = 0
        else:
            self.position += 1

    def boundary(self):
        if self.ready:
            self.prev, self.cur, self.recv = self.cur, self.recv, self.prev
            self.valid[self.recv] = False
            self.ready = False
            self.w = ZERO
            return

        total = fadd(self.w, self.wstep)
        if not pf.f24_gt(pf.F24_ONE, total):
            self.frame_late = True
        self.w = pf.f24_min(total, pf.F24_ONE)

    def module(self, slot, index):
        word = self.slots[slot][index // 2] >> (32 * (index % 2))
        return pf.frame_to_f24(word & 0xFFFF), pf.frame_to_f24((word >> 16) & 0xFFFF)

    def read(self, u, m):
        """Irradiance and temperature of module m of input u in the prev (A) and cur (B) slots."""
        index = MODULES * u + m
        ga, ta = self.module(self.prev, index)
        gb, tb = self.module(self.cur, index)
        return ga, ta, gb, tb

    def clear_flags(self):
        self.frame_late = False
        self.frame_error = False


class Feeder:
    def terms(self, config, parameters, g, t):
        dT = fsub(t, config.tref)
        iph = pf.f24_max0(fmul(g, fadd(parameters["p0"], fmul(parameters["p1"], dT))))
        b = fmul(parameters["kb"], recip(t))
        c = pf.f24_min(fadd(parameters["c0"], fmul(parameters["c1"], dT)), ZERO)
        return iph, b, c

    def interpolate(self, config, w, ga, ta, gb, tb):
        g = pf.f24_max0(fadd(ga, fmul(w, fsub(gb, ga))))
        t = pf.f24_clamp(fadd(ta, fmul(w, fsub(tb, ta))), config.tmin, config.tmax)
        return g, t

    def word(self, iph, b, c):
        # c is never positive, so dropping its sign stores the magnitude
        return (pf.f24_to_op(c & 0x7FFFFF) << 42) | (pf.f24_to_op(b) << 21) | pf.f24_to_op(iph)

    def refresh(self, u, config, frames, tile):
        for m in range(MODULES):
            parameters = config.string_parameters(u, m // 20)
            if frames.two_frames:
                g, t = self.interpolate(config, frames.w, *frames.read(u, m))
            else:
                g, t = ZERO, config.tdef
            tile.write_op(m, self.word(*self.terms(config, parameters, g, t)))


LaneOutput = namedtuple("LaneOutput", "vo ro vn r id start_zero vn_over", defaults=(False, False))


class Lane:
    """safeguards=False leaves out the start ceiling, as release 1.4's iteration did."""

    def __init__(self, safeguards=True):
        self.safeguards = safeguards

    def evaluate(self, V0, r0, I, dI, rs, gsh, vmax, scale, iph, b, c_mag, fresh=False):
        t1 = fmul(r0, dI)
        v = fsub(V0, t1)
        V = pf.f24_min(pf.f24_max0(v), vmax)
        t2 = fmul(I, rs)
        Ip = fmul(iph, scale)

        ceiling = pf.start_ceiling(Ip, I, t2, b, c_mag, gsh, fresh)
        above_ip = pf.to_fixed(Ip, pf.CEIL_I_FRAC, pf.CEIL_I_BITS) <= pf.to_fixed(I, pf.CEIL_I_FRAC, pf.CEIL_I_BITS)
        # A substring whose current lies above its photocurrent has yet to fall to its bypass, and one whose start
        # is lowered to the ceiling starts above its solution, so a positive Vn of either overstates its voltage.
        vn_over = above_ip
        if ceiling is not None and self.safeguards:
            vn_over = vn_over or pf.f24_gt(V, ceiling)
            V = pf.f24_min(V, ceiling)
        start_zero = pf.f24_is_zero(V)

        # junction and diode
        Vj = fadd(V, t2)
        t3 = fmul(b, Vj)
        x = fsub(t3, c_mag)
        E = pf.exp2(x)

        # current and conductance
        t4 = fmul(gsh, Vj)
        t5 = fsub(Ip, t4)
        Id = fsub(t5, E)
        bl = fmul(b, pf.F24_LN2)
        t6 = fmul(E, bl)
        g = fadd(t6, gsh)

        # local step
        e = fsub(Id, I)
        rg = recip(g)
        t7 = fmul(e, rg)
        Vn = fadd(V, t7)
        r = fadd(rg, rs)

        if start_zero and pf.f24_is_neg(Vn):
            return LaneOutput(ZERO, ZERO, Vn, r, Id, True, vn_over)
        return LaneOutput(Vn, r, Vn, r, Id, start_zero, vn_over)


class LaneAccumulator:
    def __init__(self):
        self.P = [ZERO] * 4
        self.R = [ZERO] * 4
        self.holder = None
        self.low_withheld = False
        self.high_withheld = False

    def add(self, q, s, out):
        positive = not pf.f24_is_neg(out.vn) and not pf.f24_is_zero(out.vn)
        if positive and (out.start_zero or out.vn_over):
            self.low_withheld = True
        if not out.start_zero and pf.f24_is_neg(out.vn):
            self.high_withheld = True
        p = q % 4
        self.P[p] = fadd(self.P[p], out.vo)
        self.R[p] = fadd(self.R[p], out.ro)
        if self.holder is None or pf.f24_gt(out.id, self.holder[0]):
            self.holder = (out.id, s, out.vn, out.r)

    def sums(self):
        SV = fadd(fadd(self.P[0], self.P[1]), fadd(self.P[2], self.P[3]))
        SR = fadd(fadd(self.R[0], self.R[1]), fadd(self.R[2], self.R[3]))
        return SV, SR


def largest_id(holders):
    best = holders[0]
    for other in holders[1:]:
        greater = pf.f24_gt(other[0], best[0])
        equal = not greater and not pf.f24_gt(best[0], other[0])
        if greater or (equal and other[1] < best[1]):
            best = other
    return best


class StringUnit:
    """safeguards=False leaves out the bounds and the one-ulp move, as release 1.4's iteration did."""

    def __init__(self, safeguards=True):
        self.safeguards = safeguards
        self.reset()

    def reset(self):
        self.I = [ZERO] * STRINGS
        self.dI = [ZERO] * STRINGS
        self.cold = [True] * STRINGS
        self.SR = [ZERO] * STRINGS
        self.low = [None] * STRINGS
        self.high = [None] * STRINGS
        self.vin = [ZERO] * STRINGS

    def cold_start(self):
        self.reset()

    def combine(self, accumulators):
        SV, SR = accumulators[0].sums()
        for accumulator in accumulators[1:]:
            sv, sr = accumulator.sums()
            SV = fadd(SV, sv)
            SR = fadd(SR, sr)
        _, _, Vu, ru = largest_id([a.holder for a in accumulators])
        return SV, SR, Vu, ru

    def update(self, k, SV, SR, Vu, ru, step_vin, imax, dimax, first=False, low_withheld=False,
               high_withheld=False, fresh=False):
        Vin = pf.f24_max0(step_vin)
        if pf.f24_is_zero(SR):
            num, den = fsub(Vu, Vin), ru
        else:
            num, den = fsub(SV, Vin), SR
        d = fmul(num, recip(den))
        d = pf.f24_clamp(d, pf.f24_neg(dimax), dimax)
        I = self.I[k]
        total = fadd(I, d)
        In = pf.f24_min(pf.f24_max0(total), imax)
        if self.safeguards:
            In = self.safeguard(k, I, In, total, d, SV, Vin, imax, first, low_withheld, high_withheld, fresh)

        self.dI[k] = fsub(In, I)
        self.I[k] = In
        self.cold[k] = False
        self.SR[k] = SR

    def safeguard(self, k, I, In, total, d, SV, Vin, imax, first, low_withheld, high_withheld, fresh):
        # bounds of the solution
        # SV sums one Newton step of each substring, which lands above the substring's solution, so SV above Vin
        # is evidence of a low bound only where no substring can lie far above: none left bypass (it lands on the
        # shunt line), none has a positive Vn that overstates (a current above its photocurrent, or a start lowered
        # to the ceiling), and the iteration is not iteration 0 of a fresh step, whose widened ceiling lets the
        # substrings start higher. One that falls below zero from a start above it lands far below, so an iteration
        # with such a substring gives no evidence of a high bound.
        low, high = self.low[k], self.high[k]
        if first:
            # A rise of Vin lowers the solution and a fall raises it, and new terms move it either way.
            if fresh or pf.f24_gt(Vin, self.vin[k]):
                low = None
            if fresh or pf.f24_gt(self.vin[k], Vin):
                high = None
            self.vin[k] = Vin
        if first and fresh:
            low_withheld = True
        if pf.f24_gt(SV, Vin):
            if not low_withheld and (low is None or pf.f24_gt(I, low)):
                low = I
        elif not high_withheld and (high is None or pf.f24_gt(high, I)):
            high = I
        # A halfway point that rounds back to I is taken as the bound itself, so that a bound within an ulp of I,
        # which may be one that a stale SV set, cannot hold I for good.
        if pf.f24_gt(In, I):
            if high is not None and pf.f24_gt(high, I) and not pf.f24_gt(high, In):
                In = fmul(fadd(I, high), pf.F24_HALF)
                if In == I:
                    In = high
        elif low is not None and pf.f24_gt(I, low) and not pf.f24_gt(In, low):
            In = fmul(fadd(I, low), pf.F24_HALF)
            if In == I:
                In = low

        # A step below half an ulp of I would leave I where it is, at a knee where SR is large far from the
        # solution, so the current moves to the next value in the step's direction instead.
        elif total == I and In == I and pf.f24_gt(I, ZERO) and not pf.f24_is_zero(d):
            if not pf.f24_is_neg(d) and pf.f24_gt(imax, I):
                In = I + 1
            elif pf.f24_is_neg(d):
                In = I - 1 if pf.exponent(I - 1) else ZERO
        self.low[k], self.high[k] = low, high
        return In

    def result(self, k, enabled, gceil):
        if not enabled:
            return ZERO, ZERO
        if pf.f24_is_zero(self.SR[k]):
            return self.I[k], gceil
        return self.I[k], recip(self.SR[k])


class Tile:
    def __init__(self, lanes=2, safeguards=True):
        if lanes not in (1, 2):
            raise ValueError("the state word holds two substrings, so a tile has one or two lanes")
        self.lanes = [Lane(safeguards) for _ in range(lanes)]
        self.string_unit = StringUnit(safeguards)
        self.reset()

    def reset(self):
        self.cfg = [0] * 32
        self.cold_request = False
        self.terms_written = False
        self.op_memory = [None] * MODULES
        self.V0 = [None] * (STRINGS * SUBSTRINGS)
        self.r0 = [None] * (STRINGS * SUBSTRINGS)
        self.string_unit.reset()

    def write_cfg(self, address, data):
        if address == CFG_CONTROL:
            self.cold_request = self.cold_request or bool(data & 2)
            data &= 1
        self.cfg[address] = data

    def write_op(self, m, word):
        self.op_memory[m] = word
        self.terms_written = True

    def operating_point(self, m):
        word = self.op_memory[m]
        if word is None:
            raise RuntimeError("operating-point word %d read before it was written" % m)
        mask = (1 << 21) - 1
        return pf.op_to_f24(word & mask), pf.op_to_f24((word >> 21) & mask), pf.op_to_f24((word >> 42) & mask)

    def start_state(self, index, cold):
        if cold:
            return ZERO, ZERO
        return pf.widen17(self.V0[index]), pf.widen15(self.r0[index])

    def iterate(self, k, step_vin, trace=None, iteration=0, fresh=False):
        cfg = self.cfg
        base = 8 * k
        rs, gsh, vmax = cfg[base + CFG_RS], cfg[base + CFG_GSH], cfg[base + CFG_VMAX]
        scales = cfg[base + CFG_SCALE0:base + CFG_SCALE2 + 1]
        unit = self.string_unit
        I, dI, cold = unit.I[k], unit.dI[k], unit.cold[k]
        lanes = len(self.lanes)
        accumulators = [LaneAccumulator() for _ in self.lanes]

        for q in range(SUBSTRINGS // lanes):
            for l, lane in enumerate(self.lanes):
                s = lanes * q + l
                index = SUBSTRINGS * k + s
                V0, r0 = self.start_state(index, cold)
                iph, b, c_mag = self.operating_point(20 * k + s // 3)
                out = lane.evaluate(V0, r0, I, dI, rs, gsh, vmax, scales[s % 3], iph, b, c_mag, fresh)
                self.V0[index] = pf.narrow17(out.vo)
                self.r0[index] = pf.narrow15(out.ro)
                accumulators[l].add(q, s, out)

        SV, SR, Vu, ru = unit.combine(accumulators)
        unit.update(k, SV, SR, Vu, ru, step_vin, cfg[CFG_IMAX], cfg[CFG_DIMAX], iteration == 0,
                    any(a.low_withheld for a in accumulators), any(a.high_withheld for a in accumulators), fresh)
        if trace is not None:
            trace.append((k, SV, SR, unit.I[k]))

    def step(self, step_vin, step_active, trace=None):
        if not step_active:
            return None
        if self.cold_request:
            self.string_unit.cold_start()
            self.cold_request = False

        # Iteration 0 of a step on terms written since the last step keeps no bound of an earlier step and takes
        # no low bound, and its start ceiling allows 1 A more, since the bounds and the ceiling rest on the
        # string's current, which the new terms have left behind.
        fresh = self.terms_written
        self.terms_written = False
        for iteration in range(ITERATIONS):
            for k in range(STRINGS):
                self.iterate(k, step_vin, trace, iteration, fresh and iteration == 0)

        return [self.string_unit.result(k, self.cfg[8 * k + CFG_ENABLE] & 1, self.cfg[CFG_GCEIL])
                for k in range(STRINGS)]


class Norton:
    def sum(self, results):
        if results is None:
            return ZERO, ZERO
        current = ZERO
        conductance = ZERO
        for string_current, string_conductance in results:
            current = fadd(current, string_current)
            conductance = fadd(conductance, string_conductance)
        return current, conductance


class ConfigUnit:
    def __init__(self):
        self.reset()

    def reset(self):
        self.applied = [Configuration() for _ in range(INPUTS)]
        self.transfer = None
        self.last_gap = -1

    def tile_writes(self, config, u, cold):
        writes = []
        for k in range(STRINGS):
            parameters = config.string_parameters(u, k)
            base = 8 * k
            writes.append((base + CFG_ENABLE, config.string_enable[STRINGS * u + k]))
            writes.append((base + CFG_RS, parameters["rs"]))
            writes.append((base + CFG_GSH, parameters["gsh"]))
            writes.append((base + CFG_SCALE0, parameters["scale0"]))
            writes.append((base + CFG_SCALE1, parameters["scale1"]))
            writes.append((base + CFG_SCALE2, parameters["scale2"]))
            writes.append((base + CFG_VMAX, parameters["vmax"]))
        writes.append((CFG_IMAX, config.imax))
        writes.append((CFG_DIMAX, config.dimax))
        writes.append((CFG_GCEIL, config.gceil))
        writes.append((CFG_CONTROL, config.input_enable[u] | (2 if cold else 0)))
        return writes

    def apply_input(self, u, config, tile, feeder, frames, cold=None):
        if cold is None:
            cold = self.applied[u].needs_cold_start(config, u)
        self.applied[u] = config
        for address, data in self.tile_writes(config, u, cold):
            tile.write_cfg(address, data)
        feeder.refresh(u, config, frames, tile)

    def apply_at_once(self, config, tiles, feeder, frames, cold=None):
        for u in range(INPUTS):
            self.apply_input(u, config, tiles[u], feeder, frames, cold)
        frames.wstep = config.wstep
        frames.clear_flags()

    def begin(self, config, step):
        self.transfer = {"config": config, "first_gap": step + 1}

    def gap(self, step, tiles, feeder, frames):
        """Work of the gap of step n; returns True when a transfer completed in it."""
        self.last_gap = step
        transfer = self.transfer
        if transfer is not None and step >= transfer["first_gap"]:
            u = step - transfer["first_gap"]
            config = transfer["config"]
            self.apply_input(u, config, tiles[u], feeder, frames)
            if u < INPUTS - 1:
                return False
            frames.wstep = config.wstep
            frames.clear_flags()
            self.transfer = None
            return True

        u = step % INPUTS
        if self.applied[u].input_enable[u]:
            feeder.refresh(u, self.applied[u], frames, tiles[u])
        return False

    def finish_at_once(self, tiles, feeder, frames):
        """A transfer going input by input whose requests stopped switches the rest at once."""
        transfer = self.transfer
        config = transfer["config"]
        for u in range(self.next_input(), INPUTS):
            self.apply_input(u, config, tiles[u], feeder, frames)
        frames.wstep = config.wstep
        frames.clear_flags()
        self.transfer = None

    def next_input(self):
        return max(0, self.last_gap - self.transfer["first_gap"] + 1)

    def step_active(self, u):
        return self.applied[u].input_enable[u]


class Link:
    def __init__(self):
        self.reset()

    def reset(self):
        self.step = 0
        self.result = None
        # clk cycles since the last accepted request, lowest and highest, or None from 1,024 on
        self.since = None
        # None where the vectors leave open whether a request came late
        self.step_late = False

    def elapse(self, lowest, highest):
        if self.since is not None:
            lowest += self.since[0]
            highest += self.since[1]
            self.since = None if lowest >= IDLE_CYCLES else (lowest, highest)

    def accept(self, arrival):
        """Step number of a request that can be accepted from arrival cycles after the previous one on."""
        if self.since is not None:
            lowest = max(STEP_SPACING, arrival[0])
            highest = max(STEP_SPACING, arrival[1])
            if STEP_SPACING < lowest and highest < IDLE_CYCLES:
                self.step_late = True
            elif STEP_SPACING < highest and lowest < IDLE_CYCLES and not self.step_late:
                self.step_late = None
        self.since = (0, 0)
        n = self.step
        self.step += 1
        return n


# Time that the bench's commands take, in clk cycles (lowest, highest) at the clock periods of design.json:
# 0.8333 ns for clk and 10 ns for rg_clk. It decides only whether a request came late (from release 1.4).
RING_CYCLE = 12
PACKET_CYCLES = (45, 75)
RESULT_CYCLES = (560, 590)
EMPTY_RESULT_CYCLES = (1, 16)
TAKE_CYCLES = (1, 3)
OFFER_CYCLES = (1, 2)
READY_WAIT_CYCLES = 65
STREAM_STALL_CYCLES = 64
RESULT_STALL_CYCLES = 199

# a status read starts this long after a request to see the step_late that the request set
STATUS_SYNC_CYCLES = 48


class Engine:
    def __init__(self, lanes=2, stream_gaps=False, result_stall=False):
        self.ring = RingNode()
        self.cfg = ConfigUnit()
        self.frames = FrameStore()
        self.feeder = Feeder()
        self.tiles = [Tile(lanes) for _ in range(INPUTS)]
        self.norton = Norton()
        self.link = Link()
        # bench runs whose stream pauses at random (+fs_gaps) or whose results wait at random (+link_stall)
        self.stream_gaps = stream_gaps
        self.result_stall = result_stall
        self.reset(core=True, ring=True)

    # resets and init

    def reset(self, core, ring, ring_cycles=0):
        """ring_cycles: rg_clk cycles that a ring reset alone takes in the bench."""
        self.ring_packets = None
        if ring and not core and not self.ready:
            # pending shows while the core loads the held set, so the ring keeps it until the initialization ends
            raise TimingError("ring reset while the core may still initialize")
        if ring:
            if core:
                self.ring.pending = False
            self.ring.reset()
        if ring and not core:
            self.elapse(ring_cycles * RING_CYCLE, (ring_cycles + 1) * RING_CYCLE + 1)
        if core:
            self.link.reset()
            self.stream_left = (0, 0)
            self.offered_at = None
            self.result_cycles = EMPTY_RESULT_CYCLES
            self.frames.reset()
            for tile in self.tiles:
                tile.reset()
            self.cfg.reset()
            self.ready = False
            self.requested = False
            self.result_taken = True
            self.idle_cycles = 0
            self.ack_settled = True
            self.ack_step = -1
            self.ack_at_once = False
            self.ack_ready_seen = True
            self.ack_packets = 0
            self.stream_settled = True
            self.good_frame_sent = False

    def init(self):
        # the core loads the held set, which also absorbs a transfer still pending on the ring side
        config = Configuration(self.ring.held_set)
        self.cfg.apply_at_once(config, self.tiles, self.feeder, self.frames, cold=True)
        self.acknowledged(at_once=True)
        self.ready = True

    def wait_ready(self):
        if not self.ready:
            self.init()
        self.ack_ready_seen = True
        self.elapse(READY_WAIT_CYCLES, math.inf)

    def idle(self, cycles):
        self.elapse(cycles, cycles + 1)
        self.idle_cycles += cycles
        self.ring_packets = None
        if self.cfg.transfer is not None and self.idle_cycles >= 1000:
            if self.idle_cycles < 1100:
                raise TimingError("link idle close to 1,024 cycles while a transfer goes input by input")
            self.cfg.finish_at_once(self.tiles, self.feeder, self.frames)
            self.acknowledged(at_once=True)
            self.ack_settled = self.idle_cycles >= 2200
            return

        # an at-once application takes up to 700 cycles before its acknowledgement
        if self.ack_at_once and not self.ack_ready_seen:
            self.ack_settled = self.ack_settled or cycles >= 1000
        elif self.result_taken and cycles >= 400:
            self.ack_settled = True

    # register ring

    def ring_packet(self):
        self.elapse(*PACKET_CYCLES)
        if self.ring_packets is not None:
            self.ring_packets += 1

        # once the core is seen ready, the handshake levels settle within three packets of 36 cycles
        if not self.ack_settled and self.ack_at_once and self.ack_ready_seen:
            self.ack_packets += 1
            self.ack_settled = self.ack_packets > 3

    def acknowledged(self, at_once):
        # every acknowledgement follows the end of a transfer, which clears step_late with the frame flags
        self.link.step_late = False
        self.ring.acknowledge()
        self.ack_settled = False
        self.ack_at_once = at_once
        self.ack_ready_seen = False
        self.ack_packets = 0
        self.ack_step = self.link.step - 1

    def write(self, address, data):
        self.ring_packet()
        self.ring.write(address, data)

    def core_status(self):
        status = 0
        status |= STATUS_FRAME_LATE if self.frames.frame_late else 0
        status |= STATUS_FRAME_ERROR if self.frames.frame_error else 0
        status |= STATUS_READY if self.ready else 0
        status |= STATUS_TWO_FRAMES if self.frames.two_frames else 0
        status |= STATUS_STEP_LATE if self.link.step_late else 0
        return status

    def read(self, address, mask=0xFFFFFFFF):
        since = self.link.since
        self.ring_packet()
        if address == STATUS:
            self.check_status_read(mask, since)
        return self.ring.read(address, self.core_status()) & mask

    def check_status_read(self, mask, since):
        if not self.ready and mask & (STATUS_READY | STATUS_PENDING):
            # pending shows the core's load request, which an initialization holds until ready has risen
            raise TimingError("status read during init")
        if not self.ack_settled and mask & (STATUS_PENDING | STATUS_FRAME_LATE | STATUS_FRAME_ERROR | STATUS_READY
                                            | STATUS_STEP_LATE):
            raise TimingError("status read while an acknowledgement may be crossing")
        if mask & STATUS_STEP_LATE:
            if self.link.step_late is None:
                raise TimingError("status read of step_late after a request that may or may not have come late")
            if since is not None and since[0] < STATUS_SYNC_CYCLES:
                raise TimingError("status read of step_late right after a request")
        if not self.result_taken and mask & (STATUS_FRAME_LATE | STATUS_TWO_FRAMES):
            raise TimingError("status read right after a step boundary")
        if not self.stream_settled and mask & STATUS_FRAME_ERROR:
            raise TimingError("status read while a bad frame may still be in the stream")

    def foreign(self):
        self.ring_packet()

    def commit(self):
        if not self.ready:
            raise TimingError("commit during init")
        if not self.ack_settled:
            raise TimingError("commit while an acknowledgement may be crossing")
        at_once = not self.requested or (self.result_taken and self.idle_cycles >= 1100)
        stepping = not self.result_taken and self.ring_packets is not None and self.ring_packets <= 4
        if not (at_once or stepping):
            raise TimingError("commit neither right after a request nor after 1100 idle cycles")
        self.ring_packet()

        if not self.ring.commit():
            return 0
        config = Configuration(self.ring.held_set)
        if at_once:
            self.cfg.apply_at_once(config, self.tiles, self.feeder, self.frames)
            self.acknowledged(at_once=True)
        else:
            self.cfg.begin(config, self.link.step - 1)
        return 1

    # frame stream

    def stream(self, beats):
        if not self.ready:
            raise TimingError("frame during reset or init")
        for index, data in enumerate(beats):
            self.frames.beat(data, index == len(beats) - 1)
        longest = (2 if self.stream_gaps else 1) * len(beats) + STREAM_STALL_CYCLES
        self.stream_left = (self.stream_left[0] + len(beats), self.stream_left[1] + longest)

    def frame(self, beats):
        if len(beats) != FRAME_BEATS:
            raise ValueError("a frame has %d beats" % FRAME_BEATS)
        self.stream(beats)
        self.good_frame_sent = True

    def bad_frame(self, length):
        self.stream([0] * length)
        self.stream_settled = False
        self.good_frame_sent = False

    # bench time

    def elapse(self, lowest, highest):
        """The bench spends lowest to highest clk cycles, while the frame stream runs on."""
        left = self.stream_left
        self.stream_left = (max(0, left[0] - highest), max(0, left[1] - lowest))
        self.link.elapse(lowest, highest)

    def advance_to(self, lowest, highest):
        """The bench waits until lowest to highest cycles after the last accepted request."""
        since = self.link.since
        self.elapse(max(0, lowest - since[1]), max(0, highest - since[0]))
        self.link.since = None if lowest >= IDLE_CYCLES else (lowest, highest)

    def after(self, cycles):
        since = self.link.since
        return None if since is None else (since[0] + cycles[0], since[1] + cycles[1])

    # link

    def offer(self):
        self.offered_at = self.after(OFFER_CYCLES)

    def request(self, voltages, at=None, offered=False):
        """A request that the bench offers after the frames sent before it, or exactly at cycles after the
        previous one, or that it has offered already and accepts once lk_in_ready rises."""
        if not self.ready:
            self.init()
        if not self.result_taken:
            raise TimingError("request before the last result was taken")
        if not self.stream_settled and self.good_frame_sent:
            self.stream_settled = True

        since = self.link.since
        if offered:
            arrival = self.offered_at
            if since is not None:
                arrival = (max(arrival[0], since[0] + 1), max(arrival[1], since[1] + 1))
        else:
            wait = self.stream_left
            self.stream_left = (0, 0)
            arrival = self.after((wait[0] + OFFER_CYCLES[0], wait[1] + OFFER_CYCLES[1]))
            if at is not None:
                if arrival is None or arrival[1] > at or at < STEP_SPACING:
                    raise TimingError("request %d cycles after the previous one, which the bench may pass" % at)
                arrival = (at, at)
        n = self.link.accept(arrival)
        self.frames.boundary()
        self.result_cycles = RESULT_CYCLES if any(self.cfg.step_active(u) for u in range(INPUTS)) \
            else EMPTY_RESULT_CYCLES

        outputs = []
        for u in range(INPUTS):
            results = self.tiles[u].step(voltages[u], self.cfg.step_active(u))
            outputs.extend(self.norton.sum(results))

        if self.cfg.gap(n, self.tiles, self.feeder, self.frames):
            self.acknowledged(at_once=False)

        self.link.result = outputs
        self.requested = True
        self.result_taken = False
        self.idle_cycles = 0
        self.ring_packets = 0
        return outputs

    def take_result(self, at=None):
        """The bench takes the result once it is valid, or exactly at cycles after its request."""
        if self.result_taken:
            raise TimingError("no result outstanding")
        since = self.link.since
        latency = self.result_cycles
        stall = RESULT_STALL_CYCLES if self.result_stall else 0
        if at is not None:
            if since is None or since[1] + TAKE_CYCLES[1] > at or latency[1] + TAKE_CYCLES[0] > at:
                raise TimingError("result taken %d cycles after its request, which the bench may pass" % at)
            self.advance_to(at, at)
        elif since is None:
            self.elapse(TAKE_CYCLES[0], TAKE_CYCLES[1] + stall)
        else:
            self.advance_to(max(since[0], latency[0]) + TAKE_CYCLES[0],
                            max(since[1], latency[1]) + TAKE_CYCLES[1] + stall)
        self.result_taken = True
        self.ring_packets = None
        if not self.ack_settled and self.link.step - 1 > self.ack_step:
            self.ack_settled = True
        return self.link.result
