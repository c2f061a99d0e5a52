Reference model
===============

The reference model is a Python description of ``pv_engine`` at the level of steps and register-ring packets. It computes
every float operation of the solver, the feeder and the Norton sum in the order of :doc:`spec`, with the bit-exact
operators of :doc:`arithmetic` (``model/pvfloat.py``), so the RTL must match its results bit for bit. The model generates
the vectors that the top-level testbench plays, and it carries a convergence sweep against an independent float64 solver.

Organization
------------

``model/engine.py`` has one class per unit of the design, with the state named as in the specification.

======================= =================== ================================================================================
Class                   Unit                State and work
======================= =================== ================================================================================
``RingNode``            ``pv_ring``         write set, held set, ``pending``, ``refused``, register widths, status read
``ConfigUnit``          ``pv_cfg``          configuration applied to each input, transfer in progress, tile writes,
                                            cold-start decisions, refresh schedule of the step gaps
``FrameStore``          ``pv_frame_store``  three slots with valid flags, prev, cur and recv roles, stream writer, w,
                                            ``frame_late``, ``frame_error``
``Feeder``              ``pv_feeder``       interpolation, photocurrent and saturation terms, operating-point words
``Lane``                ``pv_lane``         steps 1 to 21 of the substring evaluation
``LaneAccumulator``     ``pv_string_unit``  partial sums P and R by q mod 4, reduction tree, largest-Id holder of a lane,
                                            substrings that left bypass or fell
``StringUnit``          ``pv_string_unit``  I, dI, cold, SR and the current bounds of the four strings, string update,
                                            string result
``Tile``                ``pv_tile``         configuration registers, operating-point memory, V0 and r0 in their narrow
                                            forms, iteration order, cold-start request
``Norton``              ``pv_norton``       sum of the string results in string order
``Link``                ``pv_link``         step number
``Engine``              ``pv_engine``       the units above, resets, initialization, and the events of the vector files
======================= =================== ================================================================================

``model/physics.py`` holds the module types and the independent string solver. ``model/gen_vectors.py`` writes the bench
scenarios, ``model/sweep.py`` runs the convergence sweep, and ``tests/model/test_model.py`` checks the model itself.

What is modelled
----------------

A request is processed whole: the step boundary (frame rotation or weight update), the four iterations of every active
tile, the Norton sum, and the work of the step gap (the refresh of one input, or the switch of one input during a
transfer). A configuration that is written in a gap is therefore seen from the next step on, as in the design. Ring
packets act on the ring node at once, and a commit is applied at once or scheduled on the step gaps as the specification
says. Both lane counts are modelled (``Tile(lanes=1)`` takes the substrings in order with partial sums by s mod 4), and
two lanes are the default.

The model has no notion of cycles. Handshake timing, latency, backpressure, the schedule inside a step, clock gating and
scan are left to the testbench and the RTL. The data of short and long frames is not modelled, since both are discarded.
Where the outcome of an event depends on where it falls against a crossing between the clocks, the model raises
``TimingError`` instead of guessing. The generator keeps to the event orders below, which the vector format makes
deterministic.

=============================================== ==================================================================
Event                                           Order that fixes its outcome
=============================================== ==================================================================
commit applied at once                          no request since reset, or at least 1,100 idle cycles after the
                                                last result was taken, then ``wait_ready``
commit applied input by input                   right after ``req``, with at most four ring packets between them
commit after a completed transfer               after the result of a later step, after 400 idle cycles, or after
                                                four ring packets that follow ``wait_ready``
status read of ``frame_late`` or ``two_frames`` after the result of the step
status read of ``frame_error`` after a bad      after a good frame and the request that waited for it
frame
``frame``                                       never while a complete frame waits for its boundary
link idle during a transfer input by input      less than 1,000 or at least 1,100 cycles after the last request
=============================================== ==================================================================

Frames that arrive in a ``sustain`` block are placed right after a ``req``, so that the stream finishes well inside the
600-cycle step.

Late step flag
~~~~~~~~~~~~~~

To predict ``step_late`` the model keeps the ``clk`` cycles since the last accepted request as a range, lowest and
highest, which each vector command widens by the time it takes in the testbench at the clock periods of the design
description: 45 to 75 cycles a ring packet, 560 to 590 for a result (1 to 16 when no input is active), the exact count for
``idle``, and wider ranges for the random stream pauses and result stalls of ``+fs_gaps`` and ``+link_stall``. A request
sets the flag when the whole range lies between 601 and 1,023 cycles and leaves it when the range is certainly 600 or at
least 1,024. Otherwise the flag is undecided, and a status read that checks bit 6 then raises ``TimingError``, as does one
that starts less than 48 cycles after a request. Every transfer end clears the flag. The testbench has no command that
fixes the spacing of two requests exactly, so the edge cases of the interface notes (600, 601, 1,023 and 1,024 cycles, a
request held off by ``lk_out_ready``) are checked by the model's tests and by the unit testbench of the link
(``tests/unit/pv_link_tb.sv``), which also checks that a late request wins over the end of a transfer. The bench's
status reads check bit 6 wherever the range decides it.

Settled points
--------------

These points were left open by the specification and are settled as follows in the model.

#. The first step after ``rst_n`` is step 0, and the periodic refresh of step n is input n mod 8.
#. The interpolation weight w resets to +0. It rises from the first step after reset even before any frame has arrived,
   so ``frame_late`` is set after 1/wstep steps without frames.
#. A transfer switches the tile configuration, the input enable, the string enables and types of input u in its gap. The
   feeder refreshes a switched input with the new p0, p1, kb, c0, c1, tdef, tmin, tmax and tref. The gap of the step in
   which the transfer is seen still refreshes input n mod 8, if it is enabled, with the old parameters; from the next
   gap on, inputs not yet switched are not refreshed until the transfer ends. The new wstep takes effect at the end of the transfer, and the
   end clears ``frame_late`` and ``frame_error``.
#. A transfer that goes input by input and finds the link idle (no request for 1,024 cycles) switches its remaining
   inputs at once.
#. A written value is masked to its register's width (24 bits, 4 bits for a string, 8 bits for the input enables).
   Writes to read-only or unmapped addresses are ignored, and unmapped addresses read as zero.
#. rs and gsh are the series resistance and shunt conductance of one 20-cell substring.
#. A cold-start request of a tile waits for the next step in which the tile is active. An input is cold-started on every
   enable, so the choice is not visible in the results.
#. ``rst_n`` alone during a pending transfer: the core forgets the transfer, loads the held set, which contains the
   pending commit, during its initialization, and acknowledges it.
#. A substring whose step is exactly +0 from a start at zero is not bypassed, because step 21 bypasses only on a
   negative nonzero Vn. At a bypass knee a string can therefore settle with the knee substrings in SR, and it reports the
   shunt-side conductance of the knee. The current stays within the sweep's tolerance.
#. The largest-Id holder of a lane starts with the first substring issued, bypassed or not.
#. f24_neg of +0 is +0, so dimax = +0 bounds the Newton step to exactly +0.

Module types
------------

Every module has 60 cells in three substrings of 20. The type registers are derived in ``model/physics.py`` from the
data-sheet figures below at 1000 W/m2 and 298.15 K. kb is q / (n 20 k ln 2), p0 is Isc (1 + rs gsh) / 1000 A per W/m2,
and p1 follows the Isc coefficient. c0 and c1 are fitted so that the open-circuit voltage follows the Voc
coefficient between 273.15 and 323.15 K. vmax is 5% above the substring's open-circuit voltage at tmin and 1200 W/m2,
rounded up to 0.25 V.

==== =========== ======= ======= ==== ======= ======== ========= ========= ================ ======== =========
Type Name        Isc (A) Voc (V) n    Rs (Ω)  Rsh (Ω)  Isc %/K   Voc %/K   Scales           vmax (V) c0
==== =========== ======= ======= ==== ======= ======== ========= ========= ================ ======== =========
0    mono 285    9.05    38.4    1.05 0.30    400      +0.050    -0.30     1, 1, 1          15.00    -31.06
1    poly 250    8.25    37.2    1.10 0.42    300      +0.060    -0.33     1, 0.98, 1       14.75    -28.62
2    perc 300    9.60    40.1    1.00 0.25    500      +0.045    -0.29     1, 1, 1          15.50    -34.28
3    hjt 310     8.70    44.6    1.20 0.36    350      +0.050    -0.26     0.99, 1, 1.01    17.00    -31.68
4    perc 320    10.00   41.5    1.08 0.22    600      +0.040    -0.27     1, 1, 1          16.00    -32.65
5    poly soiled 9.30    39.0    1.30 0.48    250      +0.055    -0.35     1, 1, 0.85       15.50    -24.88
6    mono aged   8.50    42.8    1.15 0.33    450      +0.050    -0.30     1.02, 0.97, 1    16.75    -31.76
7    hjt 330     9.80    45.0    1.25 0.28    550      +0.048    -0.25     1, 1, 1          17.25    -30.41
==== =========== ======= ======= ==== ======= ======== ========= ========= ================ ======== =========

The array settings used by the vectors and the sweep:

======== ========= ==========================================================================================
Register Value      Reason
======== ========= ==========================================================================================
imax     14 A       above the short-circuit current of every type at 1200 W/m2 and 85 C
dimax    1 A        larger bounds let a cold or dark string reach Imax and, with mismatch, enter a limit cycle
gceil    64 S       reported conductance of a string with every substring bypassed
wstep    0.25       a frame every four steps (1 in the ``sweep`` run, so a new frame applies in full)
tdef     298.15 K   terms until two frames are valid
tmin     248.15 K   clamp of the interpolated temperature
tmax     358.15 K   clamp of the interpolated temperature
tref     298.15 K   reference of the type laws
======== ========= ==========================================================================================

dimax is the setting that decides convergence from a poor start. With 8 A, a cold start of the shaded sweep string at
100 W/m2 and 300 V cycles between 0 and Imax with a period of eight steps and never settles, and 2 A still fails at
300 V. The cause is the first iteration from V = 0: the shunt-region extrapolation puts every substring at vmax, where
the slope is small and the Newton step large. A bound of 1 A keeps the string current near its short-circuit value
until the substrings have come down, and the sweep below passes with it.

Bench scenarios
---------------

``python3 model/gen_vectors.py`` writes ``tests/cases/NAME.vec`` for every scenario (or only the scenarios named on its
command line). The output depends on nothing but the model, so the files are committed with it. Every scenario starts
with ``reset both 32`` and configures through the ring. The model run times are those of one run on the development
machine.

=========== ===== ============================================================================================ ========
Scenario    Steps Content                                                                                      Model
=========== ===== ============================================================================================ ========
full_load   34    all inputs and strings, moving cloud, frames every four steps, ``sustain 24``                10.4 s
two_input   30    inputs 2 and 5, ``sustain 20``                                                               2.2 s
idle        28    no input enabled, requests and frames running, ``sustain 20``                                0.0 s
frames      30    short and long frames, stalled stream to w = 1 and ``frame_late``, status reads, flags       3.3 s
                  cleared by a transfer
ring        34    every register kind with read-back and width masking, foreign packets, commits with and      4.7 s
                  without traffic, a refused commit, input 3 enabled and a string type changed mid-run, a
                  transfer whose requests stop
link_stall  27    four inputs with a transfer in progress, for runs with result backpressure                   4.0 s
reset_core  52    ``rst_n`` alone in the middle of a step, held set reloaded, frames resent; then at 32 cycles 6.2 s
                  with a step in flight, a frame waiting for its boundary, the next frame and request offered
                  through the reset and from the first cycle after it, and a packet for another node passing
                  through the ring
reset_ring  32    ``rg_rst_n`` alone during a step and during a pending transfer, ring access right after it;  5.7 s
                  then at 4 cycles with a step in flight, a write packet cut by the reset and words during it
                  (dropped), and a write whose header arrives in the first cycle after it
reset_both  28    both resets in the middle of a step, zero configuration, then a new configuration; then both 2.3 s
                  at their minimum lengths (``reset both 32 4``, ``rg_rst_n`` first and ``rst_n`` within a clk
                  cycle) with traffic on every port and a ring write in the first cycle after them, and once
                  more between steps
reset_cross 8     a commit applied at once and a reset at each offset of its transfer between the clocks:      1.6 s
                  ``rst_n`` at every clk cycle of the windows around each handshake level change (0-7, 32-47,
                  64-79, 818-829, 848-859 and 884-895 cycles from the header's rg_clk edge) and every 50th,
                  ``rg_rst_n`` and both at every rg_clk cycle 0-7 and 67-75 and every 6th; the next commit
                  must be accepted, the held set is read back, and a step follows every 30 core offsets
limits      37    Vin = 0, -1 mV, -600 V and 760 V, dark inputs at 0 V and at their voltage, all bypassed      10 s
                  then back up, an input enabled at 600 V, then register values at the edges of their
                  ranges: Rs of 2.5 ohm and below zero, a dimax of 0.9 A and below zero, slopes that cancel
                  in a partial sum, and a conductance sum that flushes to zero at a cold start
sweep       33    the sweep strings on every input at 6 to 750 V with photocurrent steps of +1, -1 and -0.5 A  9.6 s
=========== ===== ============================================================================================ ========

``reset_cross_full`` is ``reset_cross`` with every offset (0 to 899 clk cycles for ``rst_n``, 0 to 75 rg_clk cycles for
``rg_rst_n`` and both). It takes about 95 s in Verilator, too long for the bench's budget, so it is not a bench run:
``scripts/reset_random.py`` runs it, and the bench's reset runs, from random starts of the design.

The reset commands of the vector files: ``reset both|core|ring N`` holds the resets for N cycles of each clock,
``reset both C R`` holds ``rst_n`` for C ``clk`` cycles and ``rg_rst_n`` for R ``rg_clk`` cycles with ``rst_n`` falling
within a ``clk`` cycle after ``rg_rst_n``, ``reset_busy WHICH C R`` does the same in mid-traffic (a request given by ``offer`` and queued
frames stay offered, words sent into a ring in reset write ``gceil`` and must be dropped, and the
next ring packet starts in the first cycle after the ring reset), ``offer`` and ``accept`` hold a request through a
reset until it is taken, and ``commit_reset WHICH OFFSET C R ACCEPTED`` sends a commit and starts the reset OFFSET
cycles after the ``rg_clk`` edge that takes its header (``clk`` cycles for ``rst_n``, ``rg_clk`` cycles otherwise).

Convergence sweep
-----------------

``python3 model/sweep.py --grid`` runs one tile of four strings (types 0, 2, 5 and 7, with modules 0 to 3 of string 3 at
30% irradiance) through its configuration and operating-point ports, at 800 W/m2 and 318.15 K. For each Vin the tile is
cold-started and settled, and then every photocurrent step is applied to a copy of the settled tile for one step of four
iterations. The reference is the float64 solver of ``model/physics.py``: each substring is solved for its junction voltage
by bisection, clamped at zero by an ideal bypass diode, and the string current is found by bisection so that the
substring voltages sum to Vin. It uses the operating-point terms that the tile holds, so parameter rounding is not
counted as error.

The sweep then moves partially shaded strings from a settled point to a new Vin (``--no-shaded`` leaves them out): four
strings of type 6 with modules 0 and 1 at 100 W/m2, settled at 750 V and moved to 100 V, and 16 random arrays of four
strings (random types, 600 to 1100 W/m2, 15% of the modules shaded to 10 to 50%, 298.15 K), settled at 300 V and moved
below 111 V for even seeds and up to the lowest open-circuit voltage for odd ones. A case passes when every string
settles within eight steps and stays within tolerance through step 16.

Larger sets of such arrays are run under the same rule. 640 arrays (seeds 0 to 319 and 5000 to 5319) are moved to 5% of
their lowest string open-circuit voltage, where the strings run near short circuit with several bypass knees close to
the solution. 80 arrays (seeds 10000 to 10079) are run with the gsh of every type at 2^-10 S, the lowest gsh that a
configuration may use, and moved to a random Vin up to the lowest open-circuit voltage. Each has its operating-point
terms written again unchanged before one of steps 1 to 7 (seed mod 7 plus 1), as the engine's refresh does every eight
steps, which makes the next step a fresh one. 48 more arrays are moved to a random Vin up to the lowest open-circuit
voltage and run once at each of the eight phases of that refresh, 24 with each type's own gsh (seeds 30000 to 30023) and
24 with every gsh at 2^-10 S (seeds 31000 to 31023). Such an array passes when it settles within eight steps and stays
through step 16 at every phase.

Irradiance changes are run on 200 further arrays (seeds 20000 to 20199) at a random temperature from 270 to 330 K. Each
is settled for 26 steps at a random Vin from 50 to 650 V, below its lowest open-circuit voltage, and then every
irradiance is made 2 to 15% lower (a fall) or as much higher (a rise) for one step. A string meets the rule of the
photocurrent steps when it is within tolerance after at most four iterations of that step. Many strings miss it with
any iteration, so the rule is not required of each string. Instead every case is run a second time with release 1.4's
iteration (``StringBench(safeguards=False)``, without the start ceiling, the bounds and the one-ulp move), and the sweep
fails when more strings miss with the model's iteration than with release 1.4's, counted for falls and rises
separately.

Four cases are run by name. Four strings of type 2 with the same shading, settled at 300 V and moved to 36.68 V
(``0x4212ba`` in f24), must settle within eight steps and stay through step 16. Four strings of type 0 at 301.75 K,
settled at 525.05 V (``0x440343``) and then given about 0.912 times their irradiance, must be within tolerance after four
iterations of that step. Four strings of type 2 moved from 300 V to 680.97 V (``0x442a3e``), and four of type 3 at a
gsh of 2^-10 S moved from 300 V to 762.41 V (``0x443e9a``), both at 298.125 K and with c0 and c1 set as listed, must
settle within eight steps at every phase of the refresh. The irradiances and registers of the cases are listed in
``model/sweep.py``.

A current is within tolerance when it is within 1 mA of the reference plus the reference conductance times two ulp of Vin
in f24. The second term is the resolution of the string voltage sum (15.6 mV between 512 and 1024 V), which limits every
f24 solution near open circuit. The conductance must be within 2% of the reference on either side of a bypass knee within
the current tolerance. A photocurrent step passes when every string is within tolerance after at most four iterations
and stays there. A limit case passes when it settles within eight steps, before the input's next refresh.

The sweep spreads its cases over eight processes by default (``-j``). The tables below are the output of
``python3 model/sweep.py --grid -j 14`` on the model of commit ``a382275``, which took 200 s on a 15-core machine.

Photocurrent steps from a settled point. The settle column is the number of steps from a cold start, and the iterations
column the iterations after the step until every string stays within tolerance.

=======  ========  ======  =======================  =====================  ============  ==========  ======
Vin (V)  dIph (A)  settle  I of strings 0 to 3 (A)  worst dI / limit (mA)  worst dG (%)  iterations  result
=======  ========  ======  =======================  =====================  ============  ==========  ======
6        -1        3       6.312 6.749 6.522 6.915  +0.11 / 1.00           0.00          1           pass
6        -0.5      3       6.812 7.249 7.021 7.415  +0.15 / 1.00           0.00          1           pass
6        +0.5      3       7.811 8.248 8.019 8.414  -0.16 / 1.00           0.00          1           pass
6        +1        3       8.311 8.748 8.519 8.914  +0.34 / 1.00           0.00          1           pass
50       -1        3       6.307 6.745 6.509 6.910  +0.17 / 1.00           0.00          1           pass
50       -0.5      3       6.807 7.244 7.008 7.410  -0.12 / 1.00           0.00          1           pass
50       +0.5      3       7.806 8.244 8.006 8.410  +0.20 / 1.00           0.00          1           pass
50       +1        3       8.305 8.744 8.505 8.909  -0.28 / 1.00           0.00          1           pass
100      -1        3       6.301 6.740 6.494 6.904  -0.07 / 1.00           0.01          1           pass
100      -0.5      3       6.801 7.239 6.993 7.404  +0.14 / 1.00           0.01          1           pass
100      +0.5      3       7.799 8.239 7.991 8.404  -0.23 / 1.00           0.00          1           pass
100      +1        3       8.299 8.739 8.490 8.903  +0.27 / 1.00           0.03          1           pass
200      -1        3       6.288 6.730 6.462 6.893  -0.06 / 1.00           0.09          1           pass
200      -0.5      3       6.788 7.229 6.960 7.393  -0.11 / 1.00           0.00          1           pass
200      +0.5      3       7.787 8.229 7.958 8.393  +0.16 / 1.00           0.17          1           pass
200      +1        3       8.287 8.729 8.456 8.892  -0.32 / 1.00           0.05          1           pass
300      -1        3       6.276 6.719 6.360 6.881  -0.11 / 1.00           0.11          2           pass
300      -0.5      3       6.775 7.219 6.850 7.381  +0.16 / 1.00           0.01          1           pass
300      +0.5      3       7.774 8.219 7.828 8.381  +0.22 / 1.00           0.09          1           pass
300      +1        3       8.274 8.718 8.315 8.880  -0.26 / 1.00           0.21          2           pass
400      -1        3       6.260 6.709 5.531 6.865  -0.09 / 1.00           0.56          1           pass
400      -0.5      3       6.760 7.208 5.955 7.364  -0.10 / 1.00           0.39          1           pass
400      +0.5      3       7.758 8.208 6.802 8.363  -0.21 / 1.00           0.31          1           pass
400      +1        3       8.258 8.708 7.226 8.862  -0.14 / 1.00           0.48          1           pass
500      -1        3       6.197 6.685 5.464 6.748  -0.13 / 1.01           0.63          1           pass
500      -0.5      3       6.693 7.184 5.887 7.240  -0.11 / 1.01           0.62          1           pass
500      +0.5      3       7.681 8.181 6.731 8.223  -0.19 / 1.02           0.59          1           pass
500      +1        3       8.175 8.679 7.153 8.713  +0.11 / 1.04           0.49          2           pass
550      -1        3       6.025 6.630 5.275 6.371  -0.07 / 1.28           0.25          2           pass
550      -0.5      3       6.506 7.125 5.679 6.839  +0.13 / 1.46           0.61          2           pass
550      +0.5      3       7.462 8.114 6.476 7.770  +0.33 / 1.52           0.14          2           pass
550      +1        3       7.937 8.607 6.869 8.231  -0.14 / 1.55           0.39          2           pass
600      -1        3       5.401 6.406 4.405 5.015  -0.21 / 1.66           0.14          2           pass
600      -0.5      3       5.835 6.885 4.746 5.413  +0.33 / 1.88           0.02          2           pass
600      +0.5      3       6.690 7.837 5.408 6.196  +0.68 / 1.98           0.03          2           pass
600      +1        3       7.110 8.310 5.728 6.579  +0.21 / 1.86           0.17          2           pass
650      -1        2       3.619 5.548 2.601 1.589  -0.25 / 2.63           0.21          2           pass
650      -0.5      2       3.960 5.973 2.864 1.878  +1.07 / 1.98           0.32          2           pass
650      +0.5      2       4.622 6.808 3.369 2.872  +0.64 / 2.83           0.25          1           pass
650      +1        2       4.943 7.219 3.612 3.371  +0.61 / 2.59           0.27          2           pass
700      -1        2       0.147 3.098 0.000 1.353  -0.84 / 3.20           0.23          2           pass
700      -0.5      2       0.387 3.418 0.145 1.852  -0.86 / 3.27           0.25          2           pass
700      +0.5      2       0.853 4.044 0.524 2.850  +0.39 / 2.98           0.25          2           pass
700      +1        2       1.075 4.346 0.706 3.348  -3.30 / 3.89           0.27          2           pass
750      -1        2       0.000 0.000 0.000 1.329  +0.04 / 1.02           0.10          1           pass
750      -0.5      2       0.000 0.000 0.000 1.827  +0.02 / 1.02           0.22          1           pass
750      +0.5      2       0.000 0.000 0.000 2.822  +0.01 / 1.03           0.20          1           pass
750      +1        2       0.000 0.000 0.000 3.319  -0.03 / 1.04           0.29          1           pass
=======  ========  ======  =======================  =====================  ============  ==========  ======

Limit cases, in this order on one tile. The cold start in low light starts from a new tile.

===========================================  =======  ========  =====  =======================  =====================  =============  ======
case                                         Vin (V)  G (W/m2)  steps  I of strings 0 to 3 (A)  worst dI / limit (mA)  steps at Imax  result
===========================================  =======  ========  =====  =======================  =====================  =============  ======
cold start                                   600      800       3      6.265 7.361 5.080 5.806  -0.21 / 2.52           0              pass
daylight short circuit                       0        800       2      7.312 7.749 7.522 7.915  +0.04 / 1.00           0              pass
Vin = -1 mV in daylight                      -0.001   800       1      7.312 7.749 7.522 7.915  +0.04 / 1.00           0              pass
all bypassed, Vin back to 600 V              600      800       2      6.264 7.361 5.081 5.806  +0.20 / 1.93           0              pass
zero irradiance                              600      0         2      0.000 0.000 0.000 0.000  +0.00 / 1.00           0              pass
night, Vin = 0                               0        0         1      0.000 0.000 0.000 0.000  +0.00 / 1.00           0              pass
night, Vin = -1 mV                           -0.001   0         1      0.000 0.000 0.000 0.000  +0.00 / 1.00           0              pass
sunrise at Vin = 0                           0        800       3      7.312 7.749 7.522 7.915  +0.04 / 1.00           0              pass
back to normal operation                     600      800       2      6.264 7.361 5.081 5.806  +0.20 / 1.93           0              pass
cold start in low light                      300      100       1      0.877 0.939 0.829 0.955  -0.01 / 1.00           0              pass
all bypassed at 0 V, Vin above open circuit  900      150       2      0.000 0.000 0.000 0.000  +0.00 / 1.96           0              pass
===========================================  =======  ========  =====  =======================  =====================  =============  ======

Partially shaded strings moved from a settled point to a new Vin.

===================================  =======  =======  =====  =========================  =====================  ======
case                                 types    Vin (V)  steps  I of strings 0 to 3 (A)    worst dI / limit (mA)  result
===================================  =======  =======  =====  =========================  =====================  ======
type 6, modules 0 and 1 at 100 W/m2  6 6 6 6  100.0    3      8.633 8.633 8.633 8.633    -0.18 / 1.00           pass
random array 0                       6 6 0 4  14.7     4      9.343 8.995 9.839 10.563   +0.28 / 1.00           pass
random array 1                       2 1 4 1  542.8    3      5.766 5.568 6.040 5.224    +0.06 / 1.05           pass
random array 2                       0 1 1 5  12.3     4      9.918 8.753 8.410 9.846    +0.32 / 1.00           pass
random array 3                       3 2 5 7  602.2    3      5.878 5.861 2.682 6.664    +0.09 / 1.06           pass
random array 4                       3 4 1 6  76.4     4      9.017 10.181 8.447 8.740   +0.28 / 1.02           pass
random array 5                       4 5 0 7  107.1    4      10.659 7.973 8.230 10.437  +0.12 / 1.01           pass
random array 6                       1 7 4 0  7.1      3      8.839 10.677 10.842 9.699  +0.26 / 1.00           pass
random array 7                       5 2 6 0  21.8     4      8.819 9.918 9.168 9.878    +0.28 / 1.01           pass
random array 8                       3 5 6 2  102.0    3      8.693 7.841 8.269 9.733    -0.17 / 1.01           pass
random array 9                       7 5 4 2  608.2    3      6.078 4.572 5.082 6.309    +0.71 / 2.86           pass
random array 10                      0 6 7 0  69.8     3      9.469 8.533 10.308 9.563   +0.21 / 1.00           pass
random array 11                      7 7 7 3  366.0    4      7.800 6.893 8.542 7.234    -0.13 / 1.03           pass
random array 12                      7 4 5 2  75.3     4      9.891 9.810 9.236 9.198    +0.19 / 1.01           pass
random array 13                      4 4 2 3  71.1     3      10.485 9.513 9.681 9.173   +0.32 / 1.00           pass
random array 14                      1 3 4 4  80.5     3      8.209 8.747 8.682 10.083   -0.19 / 1.01           pass
random array 15                      3 0 0 2  334.1    1      7.035 7.172 7.651 8.558    +0.20 / 1.21           pass
===================================  =======  =======  =====  =========================  =====================  ======

Random shaded arrays settled at 300 V and moved to a new Vin, with the arrays that settled in one to four and in five
to eight steps.

======================================  =====  =============  ============================  =====================  ======  ======
arrays                                  count  Vin (V)        settled in 1 2 3 4 5-8 steps  worst dI / limit (mA)  failed  result
======================================  =====  =============  ============================  =====================  ======  ======
5% of open circuit, seeds 0 to 319      320    36.1 to 43.9   0 0 113 183 24                -0.41 / 1.01           0       pass
5% of open circuit, seeds 5000 to 5319  320    35.9 to 42.0   0 0 129 163 28                -0.41 / 1.02           0       pass
gsh of 2^-10 S, seeds 10000 to 10079    80     11.1 to 752.8  2 9 18 24 27                  -0.38 / 1.01           0       pass
======================================  =====  =============  ============================  =====================  ======  ======

Random shaded arrays moved to a new Vin and run at each of the eight phases of the refresh, with the arrays whose last
phase to settle did so in one to four and in five to eight steps.

======================================  =====  =============  =======================================  =====================  ======  ======
arrays                                  count  Vin (V)        last phase settled in 1 2 3 4 5-8 steps  worst dI / limit (mA)  failed  result
======================================  =====  =============  =======================================  =====================  ======  ======
gsh of each type, seeds 30000 to 30023  24     59.1 to 725.9  0 5 8 6 5                                -0.30 / 1.06           0       pass
gsh of 2^-10 S, seeds 31000 to 31023    24     18.9 to 740.2  0 1 5 7 11                               -0.28 / 1.00           0       pass
======================================  =====  =============  =======================================  =====================  ======  ======

Irradiance falls and rises, with the strings that were not within tolerance after four iterations of the step.

======  ======  =======  ===============  ======  =====================  ======
change  arrays  strings  most iterations  missed  missed by release 1.4  result
======  ======  =======  ===============  ======  =====================  ======
fall    200     800      4                41      70                     pass
rise    200     800      4                469     568                    pass
======  ======  =======  ===============  ======  =====================  ======

The sweep also lists the cases in which more strings miss than with release 1.4. There were four, two falls and two rises
with one string more each (seeds 20046, 20099, 20136 and 20192).

The cases run by name. The two moved to a high Vin settle in steps 5 and 8 at every phase of the refresh.

=====================================  =======  =======  =======================  =====  =======================  =====================  ======
case                                   types    Vin (V)  measure                  value  I of strings 0 to 3 (A)  worst dI / limit (mA)  result
=====================================  =======  =======  =======================  =====  =======================  =====================  ======
type 2 shaded at 36.7 V                2 2 2 2  36.68    steps                    3      9.969 9.969 9.969 9.969  +0.31 / 1.00           pass
type 0 shaded, 8.8% fall at 525 V      0 0 0 0  525.05   iterations               1      5.406 5.406 5.406 5.406  -0.09 / 1.22           pass
type 2 shaded at 681.0 V               2 2 2 2  680.97   steps, last of 8 phases  5      1.508 1.508 1.508 1.508  -0.03 / 1.06           pass
type 3 shaded at 762.4 V, gsh 2^-10 S  3 3 3 3  762.41   steps, last of 8 phases  8      1.214 1.214 1.214 1.214  -0.04 / 1.02           pass
=====================================  =======  =======  =======================  =====  =======================  =====================  ======

Steps to settle, and stay settled, after a change of irradiance at constant Vin from three start states (a cold tile, a
tile settled in the dark, a tile settled at 800 W/m2).

========  ========  ===  =====  =====  =====  =====  =====
start     G (W/m2)  0 V  100 V  300 V  500 V  600 V  700 V
========  ========  ===  =====  =====  =====  =====  =====
cold      30        1    1      1      1      1      1
cold      100       1    1      1      1      2      1
cold      300       2    2      2      2      2      1
cold      800       3    3      3      3      3      2
cold      1100      4    4      4      4      3      2
dark      30        1    1      1      1      1      1
dark      100       1    1      1      1      2      1
dark      300       2    2      2      2      2      1
dark      800       3    3      3      3      3      2
dark      1100      4    4      4      4      3      2
800 W/m2  30        2    3      3      3      3      2
800 W/m2  100       2    3      3      3      3      2
800 W/m2  300       2    2      2      3      2      2
800 W/m2  800       1    1      1      1      1      1
800 W/m2  1100      2    2      2      2      2      1
========  ========  ===  =====  =====  =====  =====  =====

The model passes every case. The worst step errors are those near open circuit, where the current error is set by the
voltage resolution. Every photocurrent step is within tolerance after at most two iterations. The slowest limit cases,
a cold start and sunrise at Vin = 0, take three steps, and every start state of the grid settles within four. The
``limits`` bench run has a harder case: a string at Vin = -1 mV whose modules are half under a cloud edge reaches Imax
once before it settles.

Tests
-----

``python3 tests/model/test_model.py`` runs hand-checked lane and string-update cases, the bypass and start clamps, the
reduction tree, the summation order against a cycle model of an accumulator with one to four adder stages padded to a
four-cycle loop (and against accumulators without the padding, whose bits differ), the largest-Id tie rules, the frame
slots and weight, bad frames, register widths, commits at once and input by input, refusal, the refresh schedule during
a transfer, a transfer whose requests stop, the cases that raise ``TimingError``, each reset alone and both together,
hand cases of the start ceiling and of the string update's bounds and nudge, the bounds kept or dropped from one step to
the next, a step on new terms with the start ceiling widened in its first iteration, the two conditions that withhold the
low bound (a start lowered to the ceiling, iteration 0 of a fresh step), the ceiling above the solution of diode and
shunt in 20,000 random cases, the type 6 case of design review P1, the knee case of P2, the four cases that the sweep
runs by name, at every refresh phase where it applies, and the grid's low-light changes with the limit cases.
It prints one line per test and exits with 1 if any fails.
