Third solver mend: tile-18 and top-29
=====================================

Host runs at the block's ports on the second mend (``runs/tile-17-solver-second-mend.rst``) found one more fault of
the kept bounds (design review P9). Four strings of type 2 moved from 300 V to 680.97 V settled only in step 9 on the
input whose refresh made step 5 fresh, and four strings of type 3 at a gsh of 2^-10 S moved to 762.41 V settled in step
9 or 10 at seven of the eight refresh phases. The grid's changes from 800 W/m2 to 30 W/m2 at 500 V and to 100 W/m2 at
300 V took six steps, and the cold start in low light four.

Cause and mend
--------------

SV sums one Newton step of each substring, and for the diode's concave characteristic that step lands at or above the
substring's solution, so SV above Vin can set a low bound above the solution. Every later step towards the solution
then halves towards the bound, and with the bounds kept across steps the string stays off for up to three steps. In
the type 2 case iteration 0 of the fresh step took low 16.5 mA above the solution, because the widened ceiling let
the substrings start high (SV 697.31 V against 672.59 V with the ordinary ceiling). In the type 3 case iteration 1 of
step 8 took low 1.5 mA above the solution: substring 16, on its knee with Ip - I of 11 mA, started at its ceiling
(10.77 V against a solution of 9.45 V) and landed 0.75 V high.

The mend, in the specification (String update), the model and the RTL, bit for bit, adds two conditions that
withhold the low bound:

- iteration 0 of a fresh step takes no low bound;
- a substring whose start the min with the ceiling lowered, and whose Vn is positive, withholds it like one above its
  photocurrent. The lane's flag ``above_ip`` becomes ``vn_over`` for either cause.

The lane ORs the compare that takes the ceiling into the flag that its delay line already carries, and the string
unit adds one term to ``new_low``, so the tile gains a few gates and no flop. Latency stays 580 cycles.

Forms tried
-----------

Model runs on the two cases at every refresh phase, the grid, the limit cases, and 400 arrays with each type's gsh and
400 at 2^-10 S, moved to a random Vin up to open circuit and run at every refresh phase (800 arrays, 6,400 runs).

====================================================  ==========  ==========  =========  ===========  ============
form                                                  type 2      type 3      grid, max  limits, max  800 arrays
====================================================  ==========  ==========  =========  ===========  ============
second mend (commit 8413d54)                          step 9      step 9-10   6 steps    4 steps      not run
halving twice towards low goes to low                 step 5      step 9      4 steps    3 steps      not run
ceiling rule alone                                    step 9      step 8      4 steps    3 steps      not run
no low in fresh iteration 0 and ceiling rule (kept)   step 5      step 8      4 steps    3 steps      all settle
the kept form and halving twice goes to low           step 5      step 8      4 steps    3 steps      all settle
====================================================  ==========  ==========  =========  ===========  ============

The kept form needs no new state. With the step to the bound added, the 800 arrays settled with nearly the same
spread of steps (two arrays one step sooner), so it was left out.

The review of the mend, worked through the model on about 1,560 runs, found that the ceiling rule also withholds sound
low bounds (design review P10): seed 128 at 248.15 K and the gsh limit, moved to 43.82 V, settles in step 9 where
the second mend settled it in step 6, and at 5% of open circuit the mended iteration needs 3.81 steps on average
against 3.63. It also found that Vin jumps between 0 V and near open circuit at the gsh limit miss the eight-step rule
in 57 of 96 runs, as they did before the mend (P11). Both stay open.

Tests
-----

Each fails before the mend:

- model tests of both cases at every refresh phase, of the grid's two low-light changes with every limit case within
  three steps, and of the two rules on hand cases;
- the sweep's 48 random arrays moved at every refresh phase (seeds 30000 to 30023 with each type's gsh, 31000 to 31023
  at 2^-10 S) and both cases by name, in CI;
- the ``sweep`` bench run's last part puts the type 2 case on inputs 0 to 3 and the type 3 case on inputs 4 to 7, and
  checks every input settled in step 8 of its move (the model before the mend fails it on input 0);
- ``make solver-mutations`` takes each rule out of the RTL; the lane bench fails at its first start at the ceiling
  with a positive Vn, the string unit bench at iteration 1 of a fresh step.

Model and RTL agree on 7,200 lane vectors and 36,910 string unit checks, and the bench passes 16 of 16 runs. The sweep
with the grid passes 940 of 940 cases (200 s at ``-j 14``); falls and rises miss the four-iteration rule on 41 and 469
of 800 strings, against 70 and 568 with release 1.4's iteration, as before.

Layout
------

The tile's synthesis has 75,302 cells and 16,768 flops, and the specification's rule derives a slightly smaller
outline from it (12,450 um2 of cells with scan flops, against 12,507 um2 before).

==========================  ==================  ==================
figure                      tile-17             tile-18
==========================  ==================  ==================
die                         106.81 x 190.62 um  106.65 x 190.08 um
die area (goal 20,400 um2)  20,360 um2          20,272 um2
utilization (target 68%)    67.7%               68.0%
setup, hold (flow, SS/FF)   +7.6, +9.2 ps       +11.3, +8.6 ps
SLVT placed                 19.5%               18.8% of 79,443
clock gating                99.9%               99.9% of 16,768
==========================  ==================  ==================

The tile passes its flow gate and its final netlist is proved equal to the RTL (31 s). The top on it (top-29, die
986.04 x 196.56 um, 193,816 um2, hub 113.40 um) misses setup by 100.9 ps at SS, 23 endpoints and 528 ps in all, with
hold +1.6 ps at FF. The worst paths are three link inputs::

    Startpoint: lk_in_data[164] (input port clocked by clk)
    Endpoint: u_link.step_vin[164]$_DFFE_PP_
         659.6  659.6   clock network delay (propagated)
         330.0  989.6 v input external delay
        ...   1509.1   data arrival time (3 slew buffers, 9 hold buffers)
         610.1 1443.4   clock network delay (propagated)
                -100.9   slack (VIOLATED)

The register stands 127 um east of its pin, beside the broadcast that it feeds, and its clock arrives 50 ps before the
port reference at SS and 97 ps after it at FF (455.6 against 358.5 ps), so the hold padding that FF asks for costs
more than twice as much at SS. Two layouts tried a cause each, and neither closed:

===========  =============================================================  ==========  ===========
run          change                                                          setup (ps)  hold (ps)
===========  =============================================================  ==========  ===========
top-29       as committed                                                    -100.9      +1.6
top-29b      the route ECO routes and extracts the moved clock nets again    -81.8       -3.2
top-29c      the link's input registers placed in the north strip            -171.4      +5.2
===========  =============================================================  ==========  ===========

In top-29b the setup repair saw -136 ps on the same path before any hold buffer of the ECO, so the clock estimate of
moved registers was not the cause. In top-29c the registers sat over their pins, but on the strip's leaves they clock
earlier still at SS, and 60 link inputs and the broadcast's hop into tile 3 (-171.4 ps) failed. The strip placement of
the band registers in ``flow/pv_engine/bands.tcl`` turned out to have no effect: the scan swap that follows it makes new
instances, and the band registers of the final layouts stand where the placer put them. Both experiments were taken
out again, and the top's setup miss stands as a pending row of the flow gate.

Sign-off
--------

One ``make signoff`` ran from a clean checkout of ``7f2c314`` with an empty build folder. The layouts came out with the
same flow figures as in the development build (tile +11.3/+8.6 ps, top -100.9/+1.6 ps). The tile's first release run
in it lost its routing, power and IR checks to the out-of-memory killer, because a mutant and coverage run of the top
ran beside it in the development build, and failed ``record`` for want of the power figure. Run again alone with the
same make target, it passed::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed        (28 of 30, 19 of 20)
    PASS  power        3 of 3 items passed        (37.99 mW on full_load)
    PASS  ir           2 of 2 items passed        (0.29%)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile's figures had been recorded beforehand in a run with ``--only`` and ``--record``, since a release run cannot
record. The own scripts in the same checkout: scan shift of 16 and 144 chains, mutant proofs 22 of 22 (1,863 s), reset
checks in 6 runs, random-start reset runs 8 of 8 (2,822 s), hand-off read-back 16 of 16, final SLVT (tile 18.8% of
87,926 cells, top 9.0% of 79,007) and clock gating (top 98.4%), and workload power (idle 4.1% and two inputs 28.3% of
the standard cells' 424.2 mW) passed. Flat timing failed on the top's setup (-127.8 ps at SS, 55 endpoints, the worst
from ports).

The top's release run, with ``make build/signed/pv_engine.pass`` in the same checkout, failed as the layout does, and
on its clock tree besides::

    FAIL  slack        35 of 36 items passed     setup/func/SS -114.1 ps, lk_in_data[164] (open)
    FAIL  electrical   7 of 13 items passed      slew/func/SS 51 pins over, worst hold39322/A 0.349 ns
    FAIL  clocks       11 of 16 items passed     port_skew/func/SS/clk 64.7 ps, 173 of 700 port registers over;
                                                 slew/func/TT 97.3 ps at u_bcast.g_pair[0].band_vin[45]/CLK
    PASS  lock, size, placement, structure, design, equiv, grid, crossings, rtl, lvs, parasitics, macros,
          corners, power, bench (16 of 16), coverage, exceptions, constrained, sdc, ir, routing,
          gatesim (24 of 24)

drc, mutants, levels, goals and record were still running after 78 minutes and were stopped. The port skew and the
clock slew fail on this layout where top-28's passed, so the top's clock tree on the new outline needs work as well as
the link inputs' setup.
