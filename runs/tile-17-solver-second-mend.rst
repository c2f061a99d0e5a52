Second solver mend: tile-17 and top-28
======================================

Two faults of the first mend (``runs/tile-16-solver-mend.rst``) remained. Partially shaded strings at low Vin still
cycled over two steps (design review P1): four strings of type 2 with two to four modules shaded, settled at 300 V and
moved to 36.68 V, reported 9.40, 10.86, 9.77, 10.86 A and so on against 9.969 A, and 11 of 1,280 random arrays at 5% of
their open-circuit voltage did the same. With gsh = 0, 120 of 320 random shaded strings did not settle (P4). And the
start ceiling slowed photocurrent falls on shaded strings (P5): four strings of type 0 given 0.912 times their irradiance
at 525.05 V ended the first step at 4.71 A against 5.41 A.

Cause and mend
--------------

The bounds lived within one step and were cleared in iteration 0. Near the type 2 case's Vin, substrings leave bypass or
fall in most iterations, so three of four iterations set no bound, and the last iteration of one step took a
dimax-bounded step on a small SR with nothing to stop it. The bracket that the next step found (high = 9.9924 A with SV
below Vin) was lost before it could act. After a fall of the photocurrent, the ceiling was computed from the old current,
which lies above the new solution, so Ip - I was small and the ceiling held the substrings near their knee low on the
shunt line: SV was understated and SR inflated, the first three iterations fell short and the last overshot.

The mend, in the specification (Solver), the model and the RTL, bit for bit:

- The bounds are kept across steps. In iteration 0, low is dropped when Vin rose since the string's last step, high when
  Vin fell, and both when the step is fresh, that is when the tile's operating-point memory was written after the start
  of its last step (every refresh, initialization and applied configuration).
- A halfway point that rounds back to I takes the bound itself. Kept across steps, a low bound set from an overstated SV
  (random array 70 at 36.41 V, 1.6 mA above the solution) otherwise held the current an ulp from it for good.
- Iteration 0 of a fresh step widens the ceiling's available current by 1 A (4,096 units, saturated at 2^17 - 1).
- The register table requires gsh of at least 2^-10 S. The iteration does not settle every string at gsh = 0.

The tile flags an operating-point write on the free clock and copies the flag at the start of each step. The lane widens
the ceiling from its stage tag, and the string unit keeps one Vin of the last step for the tile, since every string runs
iteration 0 of every step at one Vin. A first RTL kept one Vin per string and registered the widening flag; it left the
tile's 16 scan chains at 1,053 flops, over the check's 1,050, and the final form has 16,768 flops and chains of 1,048.
Latency stays 580 cycles and the string loop keeps its 12 spare cycles.

Forms tried
-----------

Model runs outside the sweep, each on the same cases: 120 arrays at 5% of open circuit (low), 80 falls per-string
(fall, 320 strings), 40 arrays at gsh 2^-12 S with a refresh of unchanged terms before each of steps 1 to 8 (refresh),
and the two named cases.

====================================================  =========  =============  =======  ===========
form                                                  low        fall, strings  refresh  named
====================================================  =========  =============  =======  ===========
first mend (commit 66fdad3)                           4 fail     88 miss        not run  both fail
release 1.4's iteration                               56 fail    34 miss        not run  fall passes
bounds kept, no ceiling in every iteration 0          9 fail     26 miss        not run  both pass
bounds kept, no ceiling in fresh iteration 0          3 fail     25 miss        11 fail  both pass
the same, with the halfway point taking the bound     0 fail     25 miss        11 fail  both pass
the same, ceiling kept and bounds cleared when fresh  not run    88 miss        2 fail   fall fails
the same, ceiling widened by 0.25 A when fresh        not run    74 miss        3 fail   both pass
the same, ceiling widened by 1 A when fresh (kept)    see below  23 miss        3 fail   both pass
====================================================  =========  =============  =======  ===========

The form without a ceiling in fresh iteration 0 was the first one built. The review of the mend (design review P7) found
that a refresh of unchanged terms then threw a settling string amperes off: at gsh 2^-12 S, types 1, 0, 2 and 6 at
248.15 K moved to 31.69 V, string 3 went from 15.7 mA to 3,984 mA off at the refresh and settled at step 9. Widening the
ceiling instead keeps the falls and gives the refresh cases the ceiling back. At gsh 2^-12 S and 2^-11 S, 3 of 40 arrays
with a refresh still settled at step 9 or 10; at 2^-10 S none of 100 did, against 7 of 60 without the ceiling. The limit
in the register table is therefore 2^-10 S.

Model results
-------------

The default sweep of the final model (``python3 model/sweep.py -j 6``, commit ``a8cdab8``) passes 800 of 800 cases in 390
s: 640 random arrays at 5% of open circuit (seeds 0 to 319 and 5000 to 5319) and 80 at the gsh limit, each with a
refresh, all settle within eight steps; falls miss the four-iteration rule on 41 of 800 strings against 70 for release
1.4's iteration, and rises on 469 against 568; the type 2 case settles in step 3 and the type 0 fall is within
tolerance after one iteration. The model tests of both named cases fail on the model of commit 66fdad3.

Tests
-----

- Model tests of the kept bounds, the Vin and fresh rules, the halfway point, the widened ceiling, and the two named
  cases. A test of a refresh at the gsh limit (random types at 248.15 K, moved to 71.78 V, terms written again before
  step 3) settles in step 4 and fails, at step 9, on the model without the ceiling in fresh iteration 0.
- The solver benches drive the fresh flag and count every new case (ceiling widened on new terms 143 times, from the
  widening alone 29, bounds kept, dropped on a rise, a fall and new terms, the halfway point on either side).
  ``make solver-mutations`` takes each of the three changes out of a copy of the RTL and requires the bench to fail at
  a vector or update of that case.
- The ``sweep`` bench run puts the type 2 case on inputs 2 and 3. On the RTL of commit 66fdad3 the run fails with these
  vectors (request 5, input 1, conductance one ulp off).
- The bench passes 16 of 16 runs on the RTL.

Layouts
-------

The tile is placed at the specification's 68% again, since the die area goal is now 20,400 um2. Its first layout missed
setup by 2.8 ps in the ceiling's shunt stage (s1_available to s2_shunt), with the launch clock 60 ps after the
capture. The route stage now repairs setup on the extracted wires and routes the touched nets again. The repair first
ran on the global routes' estimate, since starting the incremental route puts the timing back on it, and found nothing
to repair; the extraction is now read after the incremental route starts.

==================================  ===================  ===================
figure                              tile-17              top-28
==================================  ===================  ===================
synthesis                           75,589 cells,        51,243 cells,
                                    16,768 flops         15,050 flops
die                                 106.8 x 190.6 um,    987.0 x 197.1 um,
                                    20,360 um2           194,540 um2
utilization (floorplan check)       67.7%                60.6%
setup, hold (flow, final)           +7.6 ps, +9.2 ps     +4.5 ps, +7.5 ps
router violations                   0                    0
floorplan misses                    0 of 35              0 of 208
SLVT placed, final                  19.5%, 20.3%         3.9%, 14.0%
clock-gated flops                   99.9%                98.4%
==================================  ===================  ===================

The top's worst setup path is rst_n to lk_in_ready (+4.5 ps), a port-to-port path that had about 18 ps on top-27.
These are flow figures.

Sign-off
--------

A ``make signoff`` was started on commit ``9a6fb65`` in the development build with 10 cores for the tile's run and two
own scripts at a time. With the top's slack check run beside it, the machine ran out of memory and the kernel killed the
tile's sign-off after 8 checks. The own scripts that had run found flat timing failing on top-28 (setup -5.9 ps from
rst_n to lk_in_ready, hold -17.1 ps at FF on five paths to the top's own scan outputs). The route ECO was changed (see
layouts) and the top built again, and the tile's sign-off ran again alone with ``--release`` on tile-17, which is
unchanged (commit ``8847607``):

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed, 3511 s
    PASS  mutants      2 of 2 items passed, 3671 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
            fail core_area_um2: 19723, recorded as 18948 (within 379)
            fail die_area_um2: 20361, recorded as 19573 (within 391)
            fail wire_length_um: 3.238e+05, recorded as 3.1206e+05 (within 6.24e+03)
    SIGNOFF FAIL pv_tile (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: setup +11.9 ps and hold +9.0 ps, coverage 97.2% of lines and 94.9% of branches, mutants 27 of
30 and 19 of 20 (the survivors are those of the kept proofs, which ``make mutant-proofs`` passes 20 of 20), power 36.0
mW, IR drop 0.28% and 0.26%, drc on 44 of 220 windows. The record held tile-16's figures. They were renewed with
``--record`` on the size, placement, macros and routing checks (commit ``7627066``); the tile needs one more whole
release run.

Route ECO of the top
--------------------

The ECO's repairs ran on the global routes' estimate, since the extraction was read before the incremental route was
started, so the setup repair found the top closed where the extraction left +4.5 ps. The extraction is now read after
the incremental route starts. The hold margin on the core clock's inputs put two hold buffers on rst_n's path to
lk_in_ready, so rst_n is left out of it; and the top's own scan outputs keep 40 ps of hold in hand, since timed flat
their reference is a tile register up to 28 ps later. The rebuilt top-28 closes at +19.9 ps setup and +7.5 ps hold in
the flow, and flat timing passes (+7.6 ps setup inside a tile, +19.9 ps on the top's paths, +2.8 ps hold at FF).

Own scripts on tile-17 and the rebuilt top-28 (make own-scripts): scan shift (16 and 144 chains), the tile's and the
top's final checks, the four-state reset check (6 runs), the kept mutant proofs (20 of 20), the hand-off read-back (16
of 16) and flat timing passed. The workloads' power passed (idle 4.9% of full load, two inputs 28.9%,
both of the standard cells). The random-start reset runs passed 8 of 8 in 9,264 s (reset_cross took 6,636 s from a random start
and 6,351 s from all ones, about three times the first mend's).

The top's whole run with ``--record`` on the rebuilt top-28 (commit ``7627066``, 4 cores) passed every check that had
finished when the commit had to land, and was then stopped:

::

    PASS  slack        36 of 36 items passed, 1510 s
    PASS  bench        16 of 16 items passed, 1878 s
    PASS  clocks       16 of 16 items passed, 2664 s
    PASS  ir           2 of 2 items passed, 2920 s
    PASS  gatesim      24 of 24 items passed, 4067 s
    PASS  mutants      2 of 2 items passed, 6044 s
            note: survivor 94 (control): rtl/pv_start_ceiling.sv:179: u_tile3.g_lane[1].u_lane.u_ceiling.enable[2]
            stuck at 1 as the condition of 'if (enable[2]) begin'

26 checks passed (lock, placement, size, structure, design, grid, equiv, crossings, lvs, rtl, routing, parasitics,
electrical, slack, corners, bench, power, macros, coverage, exceptions, clocks, constrained, sdc, ir, gatesim, mutants).
drc, levels, goals and record did not finish. Four of the mutant check's five survivors are those of kept proofs;
survivor 94, a pipeline enable of the start ceiling held at 1, is new and has no proof or test yet.

Not run: ``make signoff`` from a clean checkout, and a CI rehearsal on a clean clone.
