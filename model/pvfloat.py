"""Bit-exact reference of the f24 arithmetic. Every function takes and returns bit patterns as ints."""

import math

FRAC_BITS = 15
EXP_BIAS = 127
SIGN_BIT = 1 << 23

F24_ZERO = 0x000000
F24_ONE = EXP_BIAS << FRAC_BITS
F24_MAX = 0x7FFFFF

# exp2 polynomial
EXP2_SEGMENT_BITS = 6
EXP2_D_BITS = 10
EXP2_C0_BITS = 20
EXP2_C1_BITS = 17
EXP2_C2_BITS = 9
EXP2_T_SHIFT = 10
EXP2_ACC_SHIFT = 12
EXP2_P_FRAC = 20

# reciprocal seed and refinement
RECIP_INDEX_BITS = 8
RECIP_SEED_BITS = 10
RECIP_H_BITS = 19
RECIP_H_SHIFT = 6
RECIP_Q_SHIFT = 10
RECIP_Y_FRAC = 20

# state and operating-point forms
NARROW_V = (True, 6, 10)
NARROW_R = (False, 6, 9)
OP_EXP_BITS = 6
OP_BIAS = 31

_tables = None


def _table_module():
    global _tables
    if _tables is None:
        from model import tables
        _tables = tables
    return _tables


# fields

def sign(a):
    return (a >> 23) & 1


def exponent(a):
    return (a >> FRAC_BITS) & 0xFF


def fraction(a):
    return a & 0x7FFF


def significand(a):
    return (1 << FRAC_BITS) | fraction(a)


def f24_is_zero(a):
    return exponent(a) == 0


def f24_is_neg(a):
    return sign(a) == 1 and not f24_is_zero(a)


def pack(s, e, f):
    return (s << 23) | (e << FRAC_BITS) | f


def _key(a):
    if f24_is_zero(a):
        return 0
    magnitude = a & 0x7FFFFF
    return -magnitude if sign(a) else magnitude


# rounding

def round_rne(value, drop):
    """Drop the low `drop` bits of a nonnegative int, round to nearest, ties to even."""
    if drop <= 0:
        return value << -drop
    kept = value >> drop
    rest = value & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and (kept & 1)):
        kept += 1
    return kept


def round_pack(s, magnitude, scale):
    """Round s * magnitude * 2**scale to f24: RNE, flush below 2**-126, saturate above F24_MAX."""
    if magnitude == 0:
        return F24_ZERO
    drop = magnitude.bit_length() - (FRAC_BITS + 1)
    q = round_rne(magnitude, drop)
    if q >> (FRAC_BITS + 1):
        q >>= 1
        drop += 1
    e = scale + drop + FRAC_BITS + EXP_BIAS
    if e < 1:
        return F24_ZERO
    if e > 255:
        return (s << 23) | F24_MAX
    return pack(s, e, q & 0x7FFF)


# comparisons and clamps

def f24_neg(a):
    if f24_is_zero(a):
        return F24_ZERO
    return a ^ SIGN_BIT


def f24_gt(a, b):
    return _key(a) > _key(b)


def f24_max0(a):
    if f24_is_zero(a) or sign(a):
        return F24_ZERO
    return a


def f24_min(a, b):
    return b if f24_gt(a, b) else a


def f24_max(a, b):
    return b if f24_gt(b, a) else a


def f24_clamp(a, lo, hi):
    return f24_min(f24_max(a, lo), hi)


# add and multiply

def fadd(a, b):
    if f24_is_zero(a):
        if f24_is_zero(b):
            return F24_ZERO
        return b
    if f24_is_zero(b):
        return a
    ea = exponent(a)
    eb = exponent(b)
    low = min(ea, eb)
    va = significand(a) << (ea - low)
    vb = significand(b) << (eb - low)
    total = (-va if sign(a) else va) + (-vb if sign(b) else vb)
    if total == 0:
        return F24_ZERO
    s = 1 if total < 0 else 0
    return round_pack(s, abs(total), low - EXP_BIAS - FRAC_BITS)


def fsub(a, b):
    return fadd(a, b ^ SIGN_BIT)


def fmul(a, b):
    if f24_is_zero(a) or f24_is_zero(b):
        return F24_ZERO
    s = sign(a) ^ sign(b)
    product = significand(a) * significand(b)
    scale = exponent(a) + exponent(b) - 2 * (EXP_BIAS + FRAC_BITS)
    return round_pack(s, product, scale)


# exp2

def exp2_fixed(a):
    """Fixed-point input of exp2: floor(x * 2**16) as a signed int, or None outside [-126, 128)."""
    if f24_is_zero(a):
        return 0
    e = exponent(a)
    f = fraction(a)
    if sign(a) == 0 and e >= 134:
        return None
    if sign(a) and (e > 133 or (e == 133 and f > 0x7C00)):
        return None
    m = significand(a)
    shift = e - 126
    if shift >= 0:
        magnitude = m << shift
        sticky = 0
    else:
        magnitude = m >> -shift
        sticky = 1 if m & ((1 << -shift) - 1) else 0
    if sign(a):
        return -(magnitude + sticky)
    return magnitude


def exp2_poly(c0, c1, c2, d):
    """Significand of 2**f for one segment, 1.20 fixed point, from coefficient fields."""
    t = (c2 * d) >> EXP2_T_SHIFT
    acc = (((1 << EXP2_C0_BITS) | c0) << EXP2_ACC_SHIFT) + c1 * d + t * d
    return acc >> EXP2_ACC_SHIFT


def exp2_significand(fr):
    """Rounded significand (1.15) and carry for the 16-bit fraction fr."""
    c0, c1, c2 = _table_module().EXP2_COEF[fr >> EXP2_D_BITS]
    p = exp2_poly(c0, c1, c2, fr & ((1 << EXP2_D_BITS) - 1))
    q = round_rne(p, EXP2_P_FRAC - FRAC_BITS)
    if q >> (FRAC_BITS + 1):
        return 1 << FRAC_BITS, 1
    return q, 0


def exp2(a):
    if sign(a) == 0 and exponent(a) >= 134:
        return F24_MAX
    xfix = exp2_fixed(a)
    if xfix is None:
        return F24_ZERO
    n = xfix >> 16
    q, carry = exp2_significand(xfix & 0xFFFF)
    e = n + EXP_BIAS + carry
    if e < 1:
        return F24_ZERO
    if e > 255:
        return F24_MAX
    return pack(0, e, q & 0x7FFF)


# reciprocal

def recip_refine(m, seed):
    """One Newton-Raphson step from the seed field; returns Y1 with 20 fraction bits, 1 < Y1 <= 2."""
    y0 = (1 << RECIP_SEED_BITS) | seed
    h = (1 << (FRAC_BITS + RECIP_SEED_BITS + 1)) - m * y0
    ht = h >> RECIP_H_SHIFT
    q = y0 * ht
    return (y0 << (RECIP_Y_FRAC - RECIP_SEED_BITS)) + (q >> RECIP_Q_SHIFT)


def recip_significand(f):
    """Rounded significand (1.15) of 2/m and carry, for the 15-bit fraction f of m."""
    seed = _table_module().RECIP_SEED[f >> (FRAC_BITS - RECIP_INDEX_BITS)]
    y1 = recip_refine((1 << FRAC_BITS) | f, seed)
    q = round_rne(y1, RECIP_Y_FRAC - FRAC_BITS)
    if q >> (FRAC_BITS + 1):
        return 1 << FRAC_BITS, 1
    return q, 0


def recip(a):
    if f24_is_zero(a):
        return F24_MAX
    q, carry = recip_significand(fraction(a))
    e = 2 * EXP_BIAS - 1 - exponent(a) + carry
    if e < 1:
        return F24_ZERO
    return pack(sign(a), e, q & 0x7FFF)


# frame float

def frame_to_f24(a):
    e = (a >> 12) & 0xF
    m = a & 0xFFF
    return round_pack(0, m, e - 8)


# start ceiling, in fixed point

# currents in units of 2**-12 A below 32 A, log2 terms in units of 2**-8, voltages in units of 2**-10 V below 64 V
CEIL_I_FRAC = 12
CEIL_I_BITS = 17
CEIL_S_FRAC = 8
CEIL_V_FRAC = 10
CEIL_V_BITS = 16

# 1/8 in units of 2**-8: above the largest error of the linear mantissa (0.0861) and the truncations together
CEIL_BIAS = 32

# 1 A more available current in iteration 0 of a step on new terms
CEIL_WIDEN = 1 << CEIL_I_FRAC

# |c| below 2**7, b at least 2**-6 and Gsh at least 2**-14 S
CEIL_C_LIMIT = 7
CEIL_B_SHIFT = 6
CEIL_G_SHIFT = 14

# recip of the mantissa 1 + i/64, rounded up to units of 2**-12
CEIL_RECIP_INDEX = 6
CEIL_RECIP_FRAC = 12
CEIL_RECIP = [-(-(1 << (CEIL_RECIP_FRAC + CEIL_RECIP_INDEX)) // ((1 << CEIL_RECIP_INDEX) + i))
              for i in range(1 << CEIL_RECIP_INDEX)]


def to_fixed(a, frac, bits):
    """floor(a * 2**frac) for a > 0, else 0, saturated at 2**bits - 1."""
    if f24_is_zero(a) or sign(a):
        return 0
    shift = exponent(a) - EXP_BIAS - FRAC_BITS + frac
    value = significand(a) << shift if shift >= 0 else significand(a) >> -shift
    return min(value, (1 << bits) - 1)


def start_ceiling(ip, i, t2, b, c_mag, gsh, widen=False):
    """Upper bound of the start voltage from the lower of the junction voltages at which the diode alone and the
    shunt alone carry Ip - I, or None where Ip - I is not positive or a term lies outside the fixed-point ranges."""
    if sign(ip) == 0 and exponent(ip) - EXP_BIAS >= CEIL_I_BITS - CEIL_I_FRAC:
        return None
    if exponent(c_mag) - EXP_BIAS >= CEIL_C_LIMIT:
        return None
    if f24_is_zero(b) or exponent(b) - EXP_BIAS < -CEIL_B_SHIFT:
        return None

    available = to_fixed(ip, CEIL_I_FRAC, CEIL_I_BITS) - to_fixed(i, CEIL_I_FRAC, CEIL_I_BITS)
    if widen:
        available = min(available + CEIL_WIDEN, (1 << CEIL_I_BITS) - 1)
    if available <= 0:
        return None

    # linear-mantissa log2, plus the bias and |c|
    lead = available.bit_length() - 1
    mantissa = ((available - (1 << lead)) << CEIL_S_FRAC) >> lead
    magnitude_c = to_fixed(c_mag & ~SIGN_BIT, CEIL_S_FRAC, CEIL_C_LIMIT + CEIL_S_FRAC)
    level = ((lead - CEIL_I_FRAC) << CEIL_S_FRAC) + mantissa + CEIL_BIAS + magnitude_c

    # times recip(b) rounded up, in volts
    junction = 0
    if level > 0:
        recip_b = CEIL_RECIP[fraction(b) >> (FRAC_BITS - CEIL_RECIP_INDEX)]
        shift = exponent(b) - EXP_BIAS + CEIL_S_FRAC + CEIL_RECIP_FRAC - CEIL_V_FRAC
        junction = (level * recip_b) >> shift
    # the shunt alone, with Ip - I rounded up
    if sign(gsh) == 0 and not f24_is_zero(gsh) and exponent(gsh) - EXP_BIAS >= -CEIL_G_SHIFT:
        recip_g = CEIL_RECIP[fraction(gsh) >> (FRAC_BITS - CEIL_RECIP_INDEX)]
        shift = exponent(gsh) - EXP_BIAS + CEIL_I_FRAC + CEIL_RECIP_FRAC - CEIL_V_FRAC
        junction = min(junction, (((available + 1) * recip_g) >> shift) + 1)
    if junction >> CEIL_V_BITS:
        return None

    start = max(junction - to_fixed(t2, CEIL_V_FRAC, CEIL_V_BITS), 0)
    return round_pack(0, start, -CEIL_V_FRAC)


# operating-point form

def f24_to_op(a):
    if f24_is_zero(a):
        return 0
    e = exponent(a) - EXP_BIAS + OP_BIAS
    if e < 1:
        return 0
    if e > (1 << OP_EXP_BITS) - 1:
        return (1 << (OP_EXP_BITS + FRAC_BITS)) - 1
    return (e << FRAC_BITS) | fraction(a)


def op_to_f24(a):
    e = (a >> FRAC_BITS) & ((1 << OP_EXP_BITS) - 1)
    if e == 0:
        return F24_ZERO
    return pack(0, e - OP_BIAS + EXP_BIAS, a & 0x7FFF)


# narrow state forms

def narrow_width(signed, exp_bits, frac_bits):
    return int(signed) + exp_bits + frac_bits


def f24_narrow(a, signed, exp_bits, frac_bits):
    if f24_is_zero(a):
        return 0
    s = sign(a)
    if s and not signed:
        return 0
    bias = (1 << (exp_bits - 1)) - 1
    top = (1 << exp_bits) - 1
    q = round_rne(significand(a), FRAC_BITS - frac_bits)
    e = exponent(a) - EXP_BIAS + bias
    if q >> (frac_bits + 1):
        q >>= 1
        e += 1
    if e < 1:
        return 0
    sign_field = (s << (exp_bits + frac_bits)) if signed else 0
    if e > top:
        return sign_field | ((1 << (exp_bits + frac_bits)) - 1)
    return sign_field | (e << frac_bits) | (q & ((1 << frac_bits) - 1))


def narrow_to_f24(a, signed, exp_bits, frac_bits):
    bias = (1 << (exp_bits - 1)) - 1
    e = (a >> frac_bits) & ((1 << exp_bits) - 1)
    if e == 0:
        return F24_ZERO
    s = (a >> (exp_bits + frac_bits)) & 1 if signed else 0
    f = (a & ((1 << frac_bits) - 1)) << (FRAC_BITS - frac_bits)
    return pack(s, e - bias + EXP_BIAS, f)


def narrow17(a):
    return f24_narrow(a, *NARROW_V)


def widen17(a):
    return narrow_to_f24(a, *NARROW_V)


def narrow15(a):
    return f24_narrow(a, *NARROW_R)


def widen15(a):
    return narrow_to_f24(a, *NARROW_R)


# conversions for tests and tools

def to_float(a):
    if f24_is_zero(a):
        return 0.0
    value = math.ldexp(significand(a), exponent(a) - EXP_BIAS - FRAC_BITS)
    return -value if sign(a) else value


def from_float(x):
    """Nearest f24 of a Python float under the f24 rules."""
    if x == 0.0 or x != x:
        return F24_ZERO
    if math.isinf(x):
        return (SIGN_BIT if x < 0 else 0) | F24_MAX
    mantissa, exp = math.frexp(abs(x))
    magnitude = int(math.ldexp(mantissa, 53))
    return round_pack(1 if x < 0 else 0, magnitude, exp - 53)


F24_LN2 = from_float(math.log(2.0))
F24_HALF = from_float(0.5)
