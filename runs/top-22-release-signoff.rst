Release 1.2: sign-off of the hub outline with one clock mean
=============================================================

Runs ``tile-11`` and ``top-21e`` under sign-off at the release bars (``--release``), at the RTL of ``41001b5``. The
machine was new at the start of this release, so both levels were built again by ``make`` from an empty ``build/``.
The tile gave the stage figures of release 1.1 again, and its record comparison passed. The layout and sign-off inputs of both levels
are those of commit ``f8e594c``, and each sign-off run used the default folder, which the top's ``levels`` check
reads, the tile first.

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed, 7720 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  power        4 of 4 items passed, 1909 s
           note: the power of fakeram_256x64, pv_tile is only what Liberty and power.macro_mw state, if anything
   PASS  clocks, constrained, sdc, exceptions, ir, routing, gatesim, slack, electrical, lvs, rtl, equiv, bench,
         coverage and every other check that ended

The top's run with ``--release`` started at 07:40, while the tile's second run was still writing its report. Its power
check ended at 32 minutes and, finding no report of the tile, counted the tiles at nothing, without the note that each
tile counts with its own run's power. Its record comparison would therefore fail on power (37.5 mW against 314.7 mW),
and the run was stopped at the end of the session, before its drc, mutants, levels and record checks had ended. It
gave no verdict, and the top is not signed off.

====================================  ===============  ===============
Figure                                ``tile-11``      ``top-21e``
====================================  ===============  ===============
setup, func SS                        +16.5 ps         +21.5 ps
hold, func FF                         +5.3 ps          +5.8 ps
port skew, clk                        15.4 ps          31.6 ps (own, SS)
clock-pin slew, TT                    32.0 ps          passed
static IR drop (estimate)             0.25%            passed
power, sign-off bench (estimate)      34.6 mW          314.7 mW
mutants, all and control              90%, 95%         not ended
die area                              18,583 um2       180,008 um2
====================================  ===============  ===============

The top's recorded figures in ``runs/signoff.csv`` were written by two runs with ``--only`` and ``--record`` on the
same layout, one of ``slack``, ``placement`` and ``routing`` and one of ``power``. The second ran once the tile's report
existed, since a run without it leaves the tiles' power out (37.5 mW against 314.7 mW).

A first ``--release`` run of the tile failed ``gatesim`` alone. Its run of ``reset_both`` on the final netlist gave no
verdict within the 20 minutes allowed, while the top's flows and the project's own scripts ran beside it, and the
runs after it were not started. Both configurations now set ``patience = 2``, and the tile was run again.

Own scripts
-----------

.. code-block:: text

   flat timing: PASS (190 s)
   func   slow    setup  from ports    +15.5    +17.2    fs_tvalid -> u_frame_store.frame_error$_DFFE_PP_/D
   func   fast    hold   to ports      +7.5     +10.3    rst_n -> lk_out_valid
   equivalence of build/pv_engine/6_final.v: exit 0 after 39 s
   PASS: scan chains of pv_tile traced and shifted, 16 chains
   PASS: scan chains of pv_engine traced and shifted, 144 chains
   PASS: reset check, 6 runs
   PASS: reset runs from random starts, 17 runs
   handoff_check: all 16 checks passed
   14 of 14 cases as expected, 64.8 s
   idle standard cells / full load              5.0%      15%  PASS
   two-input total / full load (estimate)      29.2%      40%  PASS
   3421 s, report build/power/power.rpt

Survivors of the mutant check
-----------------------------

The draw of mutants is the same as in release 1.1, since the RTL and the bench are unchanged. ``make mutant-proofs``
now keeps a proof or a test for each survivor of the top's check. Each case applies its mutation to a copy of the RTL,
builds a miter of the smallest unit that holds it, and proves the two copies equal at the unit's ports by induction
from any shared state, with the base case checked apart to the same depth. A case that reaches its step limit or time
limit, or that cannot be built, fails. Four deliberate mutations must be refuted with a counterexample, so a proof that
cannot see a difference does not pass.

The mutations were written from the survivors' descriptions in the earlier records, because the earlier runs' lists of
drawn sites were not kept. The tile's run printed four of its own survivors by site, and those agree with the cases:
``pv_fadd.sv`` line 34 (the bound of 19 read as 17), ``pv_arith_pkg.sv`` line 19 (the zero test of ``u_add_vj``'s larger
operand), ``pv_lane.sv`` line 95 (bit 0 of ``vmax_order``) and ``pv_string_unit.sv`` line 249 (``update_valid[0]``).

============================================= ============================== ======================================
Survivor                                      Kept as                        Result
============================================= ============================== ======================================
``s1_high`` stage enable of ``pv_fmul`` held  proof on ``pv_fmul``           proved, induction length 3
at 1
``s2_round`` stage enable held at 1           proof on ``pv_fmul``           proved, length 2
``s2_sticky`` stage enable held at 1          proof on ``pv_fmul``           proved, length 2
the adder's ``exp_diff > 19`` bound read as   proof on ``pv_fadd``           proved, length 3
17
lane 1 ``u_add_vj`` zero test of the larger   proof on ``pv_fadd``, every    proved, length 3
operand held at 0                             instance
``vmax_order`` bit 0 held at 0                proof on ``pv_lane`` from      proved (cut at the delay lines'
                                              reset                          inputs, length 3, then the ports)
``u_tile1.u_cfg.tile_enable`` held at 1 in    proof on ``pv_tile``, under    proved, length 3
the step start                                the configuration protocol
``u_feeder.gain_valid`` held at 1 in the      proof on ``pv_feeder`` from    proved, length 31
first-word load                               reset
``update_valid[0]`` in the string unit        proof on ``pv_string_unit``,   proved, length 33
                                              under the issue order
tile 1's state memory ``read_q`` held at 1    unit test of ``pv_rf_tile``    caught at cycle 5: a read clock edge
                                              (``tests/unit/run_rf_tile.py``) with no read asked for
============================================= ============================== ======================================

Two proofs hold only under an input protocol, written as assumptions in ``tests/cases/mutants``. For
``tile_enable``, no configuration write or step comes while ``rst_n`` is low or in the two cycles after, a step is
active only when bit 0 of the last control word is 1, and the trace starts two cycles into a reset. For
``update_valid[0]``, ``imax`` changes only after the lane has been idle for 48 cycles, and a string arrives as issues 0
to 29 on consecutive cycles. A bench with ``tile_enable`` low and a step active would also contradict the bit-exact
model, which steps a tile on ``step_active`` alone. The ``read_q`` test follows the specification's rule that an idle
memory draws no clock power. It is a unit test and not part of the sign-off bench, so the sign-off's mutant figures do
not count it.

Not run or not checked
----------------------

- ``make signoff`` was not run as one command from a clean checkout. The levels were built by the same make targets in
  the working tree, and the sign-off runs and the own scripts were started one by one.
- The top's recorded figures come from two runs with ``--only``, not from one whole run.
- The proofs cover the survivors as the records describe them. Where a drawn site differs in a detail that the
  records do not give, the proof does not cover it.
- The top's whole sign-off at the release bars did not end (see above). Its drc and mutants checks, and with them the
  levels and record checks, were not judged on ``top-21e``.
- No continuous-integration rehearsal was run on a clean clone for this release.
