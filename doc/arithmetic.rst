Arithmetic
==========

Every datapath value of ``pv_engine`` is a 24-bit float (f24). Frames arrive as 16-bit frame floats, the operating-point
terms are stored in a 21-bit form, and the substring state in two narrower forms. Four pipelined operators work on f24:
the adder ``pv_fadd``, the multiplier ``pv_fmul``, the power of two ``pv_exp2`` and the reciprocal ``pv_recip``. The
conversions are combinational, and the comparisons and clamps are functions of the package ``pv_arith_pkg``. The Python
module ``model/pvfloat.py`` gives every operation bit for bit, and the RTL must match it on every input.

Number formats
--------------

f24
~~~

===== ======== =================================================================
Bits  Field    Meaning
===== ======== =================================================================
23    s        sign
22:15 e        exponent, bias 127
14:0  f        fraction
===== ======== =================================================================

For e = 1 to 255 the value is (-1)^s x 1.f x 2^(e-127). The exponent 255 is an ordinary exponent, so there are no
infinities and no NaNs. A word with e = 0 is zero, whatever its sign and fraction bits, which also flushes subnormal
inputs. Every result that is zero is written as +0 (all 24 bits clear).

Results are rounded to nearest, ties to even. The rounding is done on the exact result with an unbounded exponent, and the
rounded value is then checked against the range: below 2^-126 it becomes +0, and above the largest finite magnitude
(``24'h7FFFFF``, about 6.8e38) it saturates to that magnitude with the result's sign. A result that rounds up to exactly
2^-126 is therefore kept.

============ ============ ============================================
Constant     Value        Meaning
============ ============ ============================================
F24_ZERO     24'h000000   +0
F24_ONE      24'h3F8000   1.0
F24_MAX      24'h7FFFFF   largest finite value, (2 - 2^-15) x 2^128
F24_LN2      24'h3F3172   ln 2 rounded to f24 (0.69314575)
============ ============ ============================================

Frame float
~~~~~~~~~~~

The frame stream carries irradiance and temperature as unsigned floats with an unnormalized mantissa, in the manner of
Dido et al., "A Flexible Floating-Point Format for Optimizing Data-Paths and Operators in FPGA Based DSPs", section 2.

===== ======== =================================================================
Bits  Field    Meaning
===== ======== =================================================================
15:12 E        exponent
11:0  M        mantissa, an unsigned integer
===== ======== =================================================================

The value is M x 2^(E-8). ``pv_frame_to_f24`` converts it exactly: M = 0 gives +0, and otherwise the leading one of M at
bit position k sets the exponent to 119 + E + k, and the bits of M below the leading one fill the fraction from the top.

Operating-point form
~~~~~~~~~~~~~~~~~~~~

===== ======== =================================================================
Bits  Field    Meaning
===== ======== =================================================================
20:15 e        exponent, bias 31, 0 means zero
14:0  f        fraction, as in f24
===== ======== =================================================================

``pv_f24_to_op`` ignores the sign, because the caller passes a magnitude. An f24 exponent of 97 to 159 maps exactly to 1
to 63, a smaller one (or zero) gives 0, and a larger one saturates to ``21'h1FFFFF``. ``pv_op_to_f24`` widens exactly
(exponent plus 96, sign 0).

Narrow state forms
~~~~~~~~~~~~~~~~~~

``pv_f24_narrow #(SIGNED, EXP_BITS, FRAC_BITS)`` and ``pv_narrow_to_f24`` with the same parameters convert between f24
and a form with an optional sign on top, an exponent of EXP_BITS bits with bias 2^(EXP_BITS-1) - 1 (0 means zero, the
largest exponent is ordinary) and FRAC_BITS fraction bits. The project uses two forms:

========= ====== ======== ========= ===== ========== ================================
Quantity  SIGNED EXP_BITS FRAC_BITS Width Bias       Layout
========= ====== ======== ========= ===== ========== ================================
V'        1      6        10        17    31         [16] s, [15:10] e, [9:0] f
r         0      6        9         15    31         [14:9] e, [8:0] f
========= ====== ======== ========= ===== ========== ================================

Narrowing rounds the 15-bit fraction to FRAC_BITS bits, to nearest with ties to even, and a carry out of the fraction
raises the exponent. The rebiased exponent (e - 127 + bias, after the carry) then decides: below 1 the result is +0,
above 2^EXP_BITS - 1 it saturates to all ones in exponent and fraction with the input's sign, and otherwise it is packed.
An f24 zero gives +0, and so does a negative input of the unsigned form. Widening is exact: the exponent is rebiased and
the fraction is padded with zeros below. FRAC_BITS must be 1 to 14 and EXP_BITS at most 8.

Pipelined operators
-------------------

All four operators have the same ports (``pv_exp2`` and ``pv_recip`` have no ``b``):

=========== ====== ====== =========================================================
Port        Dir    Width  Meaning
=========== ====== ====== =========================================================
clk         in     1      core clock
rst_n       in     1      synchronous reset, active low, clears the valid chain
in_valid    in     1      a and b are taken in this cycle
a, b        in     24     f24 operands
out_valid   out    1      y holds a new result in this cycle
y           out    24     f24 result
=========== ====== ====== =========================================================

=========== ============== =======
Operator    Package name   Cycles
=========== ============== =======
pv_fadd     FADD_LAT       3
pv_fmul     FMUL_LAT       3
pv_exp2     EXP2_LAT       6
pv_recip    RECIP_LAT      6
=========== ============== =======

``out_valid`` is asserted exactly the listed number of cycles after ``in_valid``, and a new operation can start in every
cycle. Only the valid chain is reset. The data registers have no reset and load only in a cycle in which their stage
input is valid, so synthesis can gate their clocks, and ``y`` holds the last result until the next one. The last stage
of every operator is its output register ``y``.

Comparisons and clamps
~~~~~~~~~~~~~~~~~~~~~~

The package functions are combinational and exact. Every zero compares equal to +0, whatever its bits.

================================ ==================================================================
Function                         Result
================================ ==================================================================
f24_is_zero(a)                   e = 0
f24_is_neg(a)                    negative and nonzero
f24_neg(a)                       a with its sign inverted, +0 for a zero
f24_gt(a, b)                     a > b as real numbers
f24_max0(a)                      +0 for a negative or zero a, else a
f24_min(a, b)                    b if a > b, else a
f24_max(a, b)                    b if b > a, else a
f24_clamp(a, lo, hi)             f24_min(f24_max(a, lo), hi)
================================ ==================================================================

Note that f24_min and f24_max return a when the operands are equal, so a zero operand comes back with its own bits.

Addition
~~~~~~~~

``pv_fadd`` returns a + b correctly rounded under the f24 rules. A subtraction is made by inverting bit 23 of b, and
x + (-x) gives +0. A zero operand returns the other operand unchanged, and two zero operands give +0.

===== ===================================================================================================
Stage Work
===== ===================================================================================================
1     The operand of larger magnitude is chosen by comparing bits 22:0 (zeros as 0). The other significand,
      extended by three bits, is shifted right by the exponent difference (at most 19), and every bit shifted
      past the last kept position is ORed into the lowest bit (guard, round and sticky).
2     The 20-bit sum or difference is formed and its leading zeros are counted.
3     The sum is normalized by a left shift, rounded to nearest even on the guard and sticky bits, and the
      exponent (larger exponent + 1 - leading zeros + rounding carry) is checked for flush and saturation.
===== ===================================================================================================

The three extra bits are sufficient because the difference of two operands whose exponents differ by two or more needs a
left shift of at most one, and an exponent difference of zero or one loses no bits.

Multiplication
~~~~~~~~~~~~~~

``pv_fmul`` returns a x b correctly rounded under the f24 rules. A zero operand gives +0.

===== ===================================================================================================
Stage Work
===== ===================================================================================================
1     The 16-bit significand of a is multiplied by each half of the significand of b (two 16 x 8 products),
      and the exponent sum ea + eb - 127 is formed.
2     The halves are added to the 32-bit product, which is normalized by at most one place. The round bit and
      the sticky bit of the bits below are formed.
3     The significand is rounded to nearest even, and the exponent with the rounding carry is checked for flush
      and saturation.
===== ===================================================================================================

Power of two
~~~~~~~~~~~~

``pv_exp2`` returns 2^x. The result follows from these steps, in this order:

1. If x >= 128 (positive with e >= 134) the result is F24_MAX.
2. If x < -126 (negative with e > 133, or e = 133 and f > ``15'h7C00``) the result is +0.
3. Otherwise x is converted to a 24-bit two's complement value X = floor(x x 2^16), that is, truncated toward minus
   infinity. A zero x gives X = 0. For a negative x whose bits below 2^-16 are not all zero, X is one below the
   truncated magnitude, so x = -2^-20 gives X = -1.
4. n = X >> 16 (arithmetic, -126 to 127) and the fraction F = X mod 2^16 are split, and F is split into the segment
   i = F[15:10] and the offset d = F[9:0].
5. The significand of 2^(F/2^16) is evaluated in fixed point with 20 fraction bits, from the coefficients c0, c1 and
   c2 of segment i (all unsigned integers):

   ================================ ===========================================
   Quantity                         Integer value
   ================================ ===========================================
   t                                floor(c2 x d / 2^10)
   p                                2^20 + c0 + floor((c1 x d + t x d) / 2^12)
   ================================ ===========================================

   so p / 2^20 is c0' + c1' u + c2' u^2 with u = d / 1024 evaluated in Horner order, with the inner product truncated
   to 2^-22 and the outer one to 2^-20. p always lies in [2^20, 2^21).
6. p is rounded to nearest even to 15 fraction bits (bit 4 is the round bit, bits 3:0 are sticky). A carry out gives
   a significand of 1.0 and raises n by one.
7. The result is +(significand) x 2^n with exponent n + 127 (plus the carry), which is always 1 to 255 in this range,
   so no result of step 3 is flushed or saturated.

============ ====== ====================================================
Coefficient  Bits   Scale
============ ====== ====================================================
c0           20     fraction of the segment's start value, 2^-20
c1           17     2^-32 per unit of d
c2           9      2^-42 per unit of d^2
============ ====== ====================================================

The table ``pv_exp2_table`` holds the 64 words {c2, c1, c0} and is written by ``model/gen_tables.py`` together with
``model/tables.py``. For each segment the generator takes the quadratic through 2^((64 i x 1024 + d) / 2^16) at the three
Chebyshev nodes d = 512 + 512 cos((2k + 1) pi / 6), k = 0 to 2, rounds its second and first coefficients to c2 and c1,
and then sets c0 to the middle of the range of the remaining error of the fixed-point evaluation over all 1024 offsets,
rounded. Segment 0 has c0 = 0 (the value 1.0), so that exp2 of an integer is exact. The generator then checks the field
ranges, that c1 + t never needs an 18th bit, that p stays in [1, 2) and that every one of the 65,536 fractions is within
1 ulp.

===== ===================================================================================================
Stage Work
===== ===================================================================================================
1     Range classes, and the significand shifted so that bits 38:16 hold floor(\|x\| x 2^16) and bits 15:0
      the bits below 2^-16.
2     Two's complement with the floor rule (the complement is incremented only when no bit was lost), and
      the table lookup.
3     c2 x d, truncated to t, and c1 x d.
4     c1 x d + t x d, truncated by 12 bits.
5     Addition of c0.
6     Rounding, exponent and the range classes.
===== ===================================================================================================

Reciprocal
~~~~~~~~~~

``pv_recip`` returns 1/x for an f24 x, with the significand of the inverse coded as its own normalized significand and a
separate shift, as in Dido et al., "A Flexible Floating-Point Format for Optimizing Data-Paths and Operators in FPGA
Based DSPs", section 3. With m = 1.f, 1/m lies in (1/2, 1], so the stored seed is the normalized significand of 2/m and
the shift is one place. One Newton-Raphson step y1 = y0 (2 - m y0) follows. In integers, with M = 2^15 + f:

================================ =====================================================================
Quantity                         Integer value
================================ =====================================================================
Y0                               2^10 + seed[f[14:7]], so y0 = Y0 / 2^11
H                                2^26 - M x Y0, so 2 - m y0 = 1 + H / 2^26, and \|H\| < 2^18
Ht                               floor(H / 2^6), the correction truncated to 2^-20
Q                                Y0 x Ht
Y1                               2^10 x Y0 + floor(Q / 2^10), so y1 = y0 (1 + Ht / 2^20) = Y1 / 2^21
================================ =====================================================================

Y1 lies in (2^20, 2^21], that is 2/m to 20 fraction bits. It is rounded to nearest even to 15 fraction bits (bit 4 is
the round bit, bits 3:0 are sticky). A carry out, or Y1 = 2^21, gives the significand 1.0 and raises the exponent by
one. The result exponent is 253 - e plus that carry, and the sign is that of x. An exponent below 1 flushes the result to
+0, which happens for e >= 254 and for e = 253 unless m = 1. Large results cannot saturate, but 1/0 (any zero) gives
F24_MAX, positive.

The seed of segment i (256 segments of the top eight fraction bits) is the value at the segment's midpoint,
seed[i] = round(2^11 / (1 + (2i + 1) / 512)) - 2^10, rounded to nearest with ties to even. The table ``pv_recip_table``
and ``model/tables.py`` are written by ``model/gen_tables.py``, which checks the bound on H, the range of Y1 and the
error of all 32,768 significands.

===== ===================================================================================================
Stage Work
===== ===================================================================================================
1     Seed lookup, exponent 253 - e and the zero class.
2     M x Y0 in two parts, by Y0[5:0] and by Y0[10:6], keeping only the low 19 bits, which hold H exactly
      because \|H\| < 2^18.
3     H = -(M x Y0) modulo 2^19, and Ht = H[18:6].
4     Q = Y0 x Ht, a signed product.
5     Y1.
6     Rounding, exponent, flush and the zero class.
===== ===================================================================================================

Accuracy
--------

Addition, multiplication and every conversion are exact or correctly rounded. The error of exp2 and recip is measured
in units in the last place (ulp) of the binade holding the exact value.

exp2
~~~~

The error is measured against 2^(X / 2^16), the true power of two of the fixed-point input. Before the final rounding, p
differs from 2^(F/2^16) by the interpolation error (at most (ln 2)^3 x 2 / 24 x (1/128)^3, about 2^-26), the rounding of
c2 and c1 (each at most 2^-23 over a segment), the truncation of t (at most 2^-22), the final truncation (below 2^-20)
and the rounding of c0 (at most 2^-21), which is about 2 x 2^-20 or 0.063 ulp in all. With the final rounding the bound
is 0.563 ulp. The error measured over all 65,536 fractions by the generator, and over the 589,823 inputs on the 2^-16
grid with \|x\| < 128 (both signs) and 300,064 further inputs in the default run of ``tests/unit/run_unit.py``, is at
most 0.5323 ulp (x = 0.012298584). The vector sets are fixed, so every run reports the same figure.

Against the true 2^x of an input with bits below 2^-16, the floor of step 3 adds up to ln 2 x 2^-16 of relative
error, which is at most 0.69 ulp more.

recip
~~~~~

The seed's error comes from the segment's half-width (2^-9 relative at most) and from its rounding to 10 fraction bits
(2^-11), so \|1 - m y0\| <= 1.25 x 2^-9. The Newton step squares it, y1 = (1/m) (1 - (1 - m y0)^2), which is at most
1.5625 x 2^-18 below 1/m, or 0.39 ulp. The truncations of Ht and of Q add at most 2^-19 and 2^-20 (0.094 ulp). All three
errors make y1 too small. With the final rounding the bound is 0.98 ulp. The error measured over all 32,768 significands
by the generator, and at 15 exponents plus 100,000 random inputs in the default run of ``tests/unit/run_unit.py``, is
at most 0.7615 ulp (m = ``16'h8781``).

Verification
------------

``tests/unit/run_unit.py`` checks every unit against ``model/pvfloat.py``. It generates the vectors into
``build/unit/``, builds one testbench per unit with the command in ``SIM_VERILATE`` (Verilator when it is unset), and
fails on any mismatch, on a result that arrives at another latency than the package gives, on a build failure and on
tables that differ from the generator's output. The testbenches insert random bubbles between the operations of the
pipelined units and drive random operands while ``in_valid`` is low. The vector sets are deterministic.

=============== ===============================================================================================
Bench           Inputs
=============== ===============================================================================================
fadd            1,000,000 random pairs, biased to cancellation, equal exponents, exactly halfway alignments,
                exponent differences of 14 to 26, overflow, underflow and zeros with stray bits
fmul            1,000,000 random pairs, biased to exact ties (9-bit by 8-bit significands), exponent sums at the
                overflow and underflow boundaries, significands near all ones and zeros with stray bits
exp2            the 2^-16 grid set above, 300,000 random inputs half of them with e = 95 to 135, and 64 zeros
recip           every significand at 15 exponents (1, 2, 3, 64, 125 to 129, 200, 251 to 255), 100,000 random
                inputs and 64 zeros
frame           all 65,536 frame floats
to_op           all 65,536 patterns of bits 23:8, each with three patterns of bits 7:0
from_op         all 2,097,152 words
narrow_v/_r     all 65,536 patterns of bits 23:8, each with bits 7:0 at zero, exactly halfway, just above and
                just below halfway, and one random pattern
widen_v/_r      every word of the form
pkg             200,000 random triples of the package functions, biased to equal values, opposite signs and zeros
=============== ===============================================================================================

The fadd set contains about 168,000 ties, 96,000 cancellations, 11,000 overflows and 8,000 underflows. The fmul set
contains about 19,000 ties, 124,000 overflows and 95,000 underflows. A whole run, builds included, takes 10 to 20
seconds on 15 cores.

Each unit was synthesized alone at the slow corner with every input arriving 60 ps after the clock, 25 ps of setup
uncertainty and a 5% late derate. Against a 700 ps clock the worst stage of every unit comes within 40 ps, so every stage
fits the 833 ps clock with about 90 ps to spare before layout.

========= ======= =============== ================
Unit      Cells   Area (um2)      Registers
========= ======= =============== ================
pv_fadd   822     89.7            105
pv_fmul   1,138   129.7           116
pv_exp2   2,356   267.3           273
pv_recip  1,551   186.1           220
========= ======= =============== ================

The counts are those of synthesis at the 833 ps clock, before layout.
