Solver ceiling trial: tile-14 and top-24
========================================

Four strings of type 6 with modules 0 and 1 at 100 W/m2, settled at 750 V and moved to 100 V, never settle: the string
current cycles through 14 iterations between 8.0 and 14 A against the float64 solution of 8.633 A (design review P1).
The RTL and the model agree on every value, so the fault is in the specified iteration. This record gives the cause, the
mend that was built and laid out, and why it was taken out again before release.

Cause
-----

Traces of the failing strings against the float64 string voltage F(I) show two effects.

- A substring that starts far above its solution comes down by about one thermal voltage an iteration, since a Newton
  step from above on the exponential cannot go further. A substring that leaves bypass starts from zero, and its first
  step lands on the shunt line, far past the knee, often above vmax. For many iterations the string sum SV then stays
  high with a small slope SR, and the string update drives the current past the solution, up to imax.
- With the substrings right, the string current still swings between the two sides of a bypass knee. On the flat side
  the slope is small, and dimax-bounded steps of equal size make a two-cycle (for example 9.5061 and 10.5061 A around a
  solution of 10.099 A, with SV within 1 V of F(I) at both points).

Mends tried
-----------

Each was tried in the model on the case above, on 40 random arrays of four strings moved below 111 V and on 40 moved
anywhere up to open circuit (random types, 600 to 1100 W/m2, 15% of the modules shaded to 10 to 50%, settled at 300 V).
A case fails when a string is not within tolerance by step 8 or leaves it again by step 16.

=================================================== ============ ============ =====================================
Mend                                                Below 111 V  Up to Voc    Note
=================================================== ============ ============ =====================================
none                                                10 of 40     3 of 40      the case above never settles
bypass every substring with Ip <= I                 30 of 40     not run      restarts land on the shunt line
halve dimax at each reversal of the step            7 of 40      8 of 40      the case above settles
bounds of the current in each step                  16 of 40     9 of 40      the creeping sums mislead the bounds
cap of the output Vn at the ceiling                 4 of 40      1 of 40      40 failures in the photocurrent sweep
cap of the start at the ceiling                     2 of 40      1 of 40      sweep passes
cap of the start and bounds of the current          0 of 200     see below    sweep passes; chosen
cap of the stored start only, and bounds            0 of 200     1 of 200     17 failures in the photocurrent sweep
Newton step scaled by the exponent gap, and bounds  2 of 40      1 of 40
=================================================== ============ ============ =====================================

The ceiling is the junction voltage at which the diode alone carries D = Ip - I, w = (log2u(D) + \|c\|) * recip(b), where
log2u is log2 with a linear mantissa plus 3/32, which lies above log2. At the solution the diode carries less than D,
so w lies above it and the cap never moves a solution. The bounds are the highest current of the step at which SV was
above Vin and the lowest at which it was not; a step that would reach a bound halves the distance to it instead.

Results of the chosen mend
--------------------------

Model (commit ``a4cda94``): the case above settles at 8.6331 A in the second step; the sweep with 16 random arrays
passes 76 of 76 cases; a run with 400 random arrays fails 1 of 460 cases (array 50, a four-iteration cycle that the
bounds, reset at every step, do not break within one step). The unmended model fails 3 of the 17 shaded cases.

RTL (commit ``651f854``): a new operator ``pv_log2u``, a second reciprocal in each lane, the lane 41 to 46 stages, one
stage more in the string update (latency 584 cycles, the string loop with 8 of 14 cycles to spare). The arithmetic,
solver and configuration unit benches pass, and the bench passes all 12 runs on the new vectors, of which the
unmended RTL fails 11. The top's mutant check on this RTL caught 25 of 30 (83.3% against 85%); survivors 0, 2 and 103 lie
in the new adders and multiplier.

=================================== ================ ================
Figure                              release 1.3      tile-14, top-24
=================================== ================ ================
tile synthesis, cells               67,113           82,897
tile synthesis, flops               16,079           19,854
tile die (um)                       102.1 x 182.0    112.8 x 201.2
tile die area (um2, goal 18,600)    18,583           22,680
tile scan chain length (16 chains)  1,005            1,241
tile setup / hold after route (ps)  +13.3 / +5.5     +19.9 / +6.6
tile SLVT share, final layout       12.8%            16.8%
top die (um)                        955.2 x 188.5    1028.2 x 207.6
top die area (um2, goal 186,100)    180,008          213,477
top setup / hold (ps)               +21.5 / +5.8     +12.7 / +4.7
=================================== ================ ================

Setup and hold are the flow's figures after routing, except release 1.3's top, which is its sign-off figure
(``top-23``).

A review of the mend, given the requirements, the plan and the changed specification, worked cases through the model
and found two faults of the bounds, besides three of the solver as it stands (design review P2 to P4):

- An iteration in which a module leaves bypass throws its substrings to about 150 V on the shunt line, so SV lies far
  above the string voltage and sets the lower bound above the solution (a random array settled at 2.34 V and moved to
  506.35 V holds string 3 at 6.45 to 6.69 A against 0.842 A). Three arrays moved from 0 V to 590 to 660 V settle in 9
  steps, against 7 or 8 without the mend and 6 or 7 with the ceiling alone.
- Substrings that did not start at zero add large negative Vn, so SV lies far below the string voltage and sets the
  upper bound below the solution: at sunrise at Vin = 0 two arrays settle in 9 steps, against 6 without the mend.

The ceiling never lay below the diode-only bound in 300,000 random cases, and never moved a settled solution. The
review suggests recording the lower bound only in an iteration in which no substring left bypass, and the upper bound
only when no substring that started above zero ended below it.

Why it was taken out
--------------------

The tile's outline follows its synthesis at 68%, so the ceiling's 3,775 flops and 15,800 cells grow both dies past
their goals, and the tile's 16 scan chains past about 1,000 flops each. The top-level bench fixes the top's scan ports
at 144 (128 through the tiles), so the chains cannot be split. The RTL and the model went back to release 1.4's solver
in ``cc2bc4d``; the shaded cases stay in the sweep behind ``--shaded``, where they fail.

Next
----

A ceiling that fits adds at most about 700 flops and 500 um2 to a tile, with the tile placed at about 70% in its
present outline. The ceiling in short fixed point (D, the linear log and \|c\| in units of 2^-12 A and 2^-8, the
reciprocal of b from a small table rounded up, the capped start converted to f24 once) costs one stage of the lane
instead of five. Bounds taken from the last change of the current alone (half the last change back when a step after a
change of side reaches the previous iterate) need no stored bounds and no adder, but failed 1 of 40 arrays in the model.
A study in the model after the trial, with the short fixed-point ceiling approximated in floating point (D and I
truncated to 2^-12 A, the linear log plus 1/8, \|c\| truncated to 2^-8, 1/b from 6 mantissa bits rounded up, the capped
start truncated to 1 mV) and with the review's two rules on the bounds, gave:

============================================================ ================ ================
Case                                                         trial's mend     study
============================================================ ================ ================
sweep with grid and 17 shaded cases                          0 of 166         0 of 166
the type 6 case                                              step 2           step 2
200 random arrays below 111 V, and 200 up to open circuit    0 and 0          0 and 0
the review's 120 random jumps (shading, 248 to 358 K)        1 of 120         0 of 120
the review's 50 jumps from 0 V to 0.6 to 1.3 times Voc       9 of 50          0 of 50
the review's 40 sunrises at Vin = 0                          3 of 40          0 of 40
============================================================ ================ ================

The solver as it stands fails 11 of the 50 jumps and 2 of the 40 sunrises. The study's figures are not bit-exact to any
RTL: the fixed-point forms and the flop budget of the bounds (about 380 flops a tile with their own adder, against
about 700 for ceiling and bounds together) are the next design's work, and it must be shown on the same cases.
