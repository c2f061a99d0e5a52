Release 1.4: one make signoff from a clean checkout
===================================================

Release 1.4 ships the ECO's top (``eco1-01``) on the tile of release 1.3. This record follows one ``make signoff`` in a
fresh clone with ``build/`` pointing at a new, empty folder, so that every figure of release 1.4 comes from results
that make built in that folder. Nothing was copied into it by hand.

Where each part ran
-------------------

The run went in steps, each in the same clone and build folder, and each later step found the earlier ones up to date
by their content stamps:

====================================  ===========  ===============================================================
Step                                  Commit       What ran
====================================  ===========  ===============================================================
``make layouts``                      ``c991c1d``  both levels from RTL to GDS, the ECO, its synthesis, views and
                                                   hand-off folder; flow gates and both equivalence checks passed
``make build/signed/pv_tile.pass``    ``04da75e``  the tile's sign-off with ``--release`` (run ``tile-13``)
``make own-scripts``                  ``3e60ecb``  the own scripts of the tile and of the ECO's layout
====================================  ===========  ===============================================================

The commits after ``c991c1d`` change no input of the layouts, and those after ``04da75e`` none of the tile's sign-off
(its stamp holds the RTL, bench, tests, models, design descriptions, sign-off settings, constraints, ECO patches and
the tile's results). The ECO's sign-off runs last, alone, once the tile's PASS is in the folder that its ``levels``
check reads, and ``make signoff`` at the release commit resumes there.

Tile (``tile-13``)
------------------

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 11885 s
   PASS  mutants      2 of 2 items passed, 12011 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 01:03 to 04:20 at six cores, beside the own scripts and the two drc runs. Its figures equal the recorded
ones of ``tile-12``: setup +16.5 ps, hold +5.3 ps, 34.649 mW, wire length 288,290 um, cell area 12,272 um2. Its report
read the tile's GDS of this build (``c652cfe0``), the one that the ECO's top holds.

The verdict's stamp was lost. The stamps of the sign-off runs come from a pattern rule, so make took each for an
intermediate file and deleted it when the make ended: ``build/signed/pv_tile.pass`` stands without the
``pv_tile.hash`` it was made from, and the next make would write the stamp anew and judge the tile again. The make file
now keeps these stamps (``.PRECIOUS``), and each verdict keeps a copy of the stamp it was given, so that a verdict
stands while that copy matches the stamp's content, whatever the files' dates. ``tile-13``'s PASS has no such copy, and
none was written by hand, so the resumed ``make signoff`` judges the tile again before the ECO, at twelve cores.

The layouts
-----------

Both levels were built again from the RTL of ``41001b5``. The tile's and the top's synthesis netlists, final DEFs and
final netlists are byte for byte those of release 1.3, and the ECO's DEF, netlist and GDS those of ``eco1-02``. The
GDS files of release 1.3 differ from this build's only in their stream headers' dates, which the merge no longer
writes. ``scripts/layout_hash.py`` shows it against the hashes of ``top-23``'s inputs, recorded in
``runs/top-23.layout.sha256``:

.. code-block:: text

   build/pv_engine/1_synth.v                same
   build/pv_engine/6_final.v                same
   build/pv_engine/6_final.def              same
   build/pv_engine/6_final.gds              same content, other dates
   build/pv_tile/6_final.gds                same content, other dates
   layout matches the record

So release 1.3's top, the ECO's start, is not judged again (``make`` target ``build/signed/pv_engine.kept``). The
tile's GDS changed by its dates alone, but the tile is judged again in any case, since the ECO's ``levels`` check needs
a tile run on this very GDS. A GDS with one byte changed failed the hash check, and one with a broken record was
refused as unreadable.

Own scripts on the ECO's layout
-------------------------------

Eight of the nine passed, and the ninth was still running (``make own-scripts``, one after the other beside the
tile's sign-off):

=========================  ===========================================================================================
Script                     Result
=========================  ===========================================================================================
``scan-tile``              16 of 16 chains shifted, 4,085 cycles
``mutant-proofs``          20 of 20 cases as expected, 112.7 s
``eco1-check``             floorplan 0 of 208 checks missed; utilization 60.5% (10,461 um2 at release 1.3's placement,
                           3.6 um2 added by the ECO); SLVT 11.9% of the routed cells (release 1.3's routed top 11.9%,
                           its placement 3.2%); clock gating 98.4% of 15,047 flops, the four new flops counted
``scan-eco1``              144 of 144 chains shifted on the ECO's netlist, 4,117 cycles
``reset-x-eco1``           no unknown control output after reset on the ECO's netlist, 3 runs
``eco1-handoff-check``     16 of 16 checks on the ECO's hand-off folder; Liberty within 0.0 ps of the block at each
                           corner on ``lk_in_data[0]``
``eco1-flat-timing``       no negative slack: setup +13.3 ps at SS (in a tile), +15.7 ps on the top's paths; hold
                           +5.5 ps at FF (in a tile), +5.8 ps on the top's paths; both modes, SS and FF
``eco1-power-workloads``   the patched bench's workloads on the ECO's netlist: full load 435.82 mW, two inputs 29.2%,
                           idle standard cells 5.0% (18.94 of 376.07 mW)
``eco1-reset-random``      7 of 8 runs passed, ``reset_cross`` from all ones still running (see below)
=========================  ===========================================================================================

Flat timing read the ECO's netlist and SPEF with the tile's, and found the top built on the tile's current views.
The clock mean of all registers is 616.9 ps at SS (tiles' registers included) and 618.8 ps for the top's own, and
390.0 and 393.2 ps at FF, as in release 1.3; flat against views differs by at most 0.4 ps on register paths and 3.8 ps
on port paths, where the port reference moves by that much. The flat script does not measure the port registers'
skew; the ECO's sign-off ``clocks`` check judges it.

The floorplan check's utilization target is a placement figure, so on the ECO's routed DEF it is judged on release
1.3's placement with the cells that the ECO added (``--eco``). Given the ECO's DEF as its own start, the check failed,
as it must: the ECO would then take 3.6 um2 of cells off.

The random-start resets run on a compiled model of the ECO's netlist and the tile's, from seed 1 and from all ones,
in the four reset scenarios. The event-driven simulator had not finished one scenario of the netlist in 30 minutes, so
the netlist runs use the compiled model, whose reset values give the starts; the RTL runs keep the two-state starts of
the simulator. The full sweep of resets over a commit (``reset_cross_full``) is left out on the netlist.

DRC beyond the sample
---------------------

The ``drc`` check alone ran twice more on the ECO's GDS (byte for byte that of this build), with seeds 11 and 12, each
with its own folder and three cores, beside the other work. Each took about three hours. ``scripts/drc_windows.py``
places each run's windows on the die's grid of 96 by 19 windows (every window of the three runs falls in a cell of
its own):

.. code-block:: text

   eco1-02       365 windows (columns 1 to 93, rows 0 to 18), 370456 marker lines in violations.txt, 365 new to the union
   seed-11       365 windows (columns 0 to 95, rows 0 to 18), 370043 marker lines in violations.txt, 143 new to the union
   seed-12       365 windows (columns 0 to 95, rows 0 to 18), 370337 marker lines in violations.txt, 95 new to the union
   union         603 of 1824 windows (33.1%)

==========  ==========  ===========  ============  ====================================================================
Run         Seed        Time         Judged        Markers in rules that stock blocks break too (not judged)
==========  ==========  ===========  ============  ====================================================================
eco1-02     default     9,592 s      0             370,456 in 16 rules
eco1-drc11  11          10,871 s     0             370,043 in 16 rules
eco1-drc12  12          10,673 s     0             370,337 in 15 rules
==========  ==========  ===========  ============  ====================================================================

The stock markers are, in every run, mostly V7.M8.AUX.2 (about 184,000), V2.M3.AUX.2, V5.M6.AUX.2, M1.S.2,
LIG.S.4-5 and V4.M5.AUX.2, then M4.S.5, V0.S.1, M5.S.5, LIG.LISD.S.7, M4.S.3, V3.M4.AUX.2, M4.S.4, GATE.S.1 and one
GATE.ACTIVE.S.4 in two of the runs. No judged marker was found, so nothing was fixed. The windows at the centres of
all six clusters of the ECO's cells were covered by each run (columns 48 and 49, rows 2 to 15), and two thirds of the
die is still unchecked by any run.

Not run or not checked
----------------------

- The ECO's sign-off with ``--release`` had not run when this record was written, and the tile is to be judged again
  (see above).
- The random-start resets on the ECO's netlist had passed 7 of their 8 runs when this record was written: from seed 1
  all four scenarios, ``reset_cross`` in 8,867 s and the others in 25 to 40 minutes, and from all ones ``reset_core``,
  ``reset_ring`` and ``reset_both``. The run of ``reset_cross`` from all ones was still going after 90 minutes. The
  make target judges the eight runs together, so the resumed ``make signoff`` runs them again.
- The release 1.3 top's own scripts (scan shift, reset checks, hand-off, flat timing and power of the unchanged top)
  are not part of this run, since that top is the one ``top-23`` judged.
- The floorplan check's new ``--eco`` option and the layout hash have no case in the project's script tests yet; each
  was seen to fail on a bad input by hand, as above.
