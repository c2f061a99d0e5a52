Tile: flow gate, equivalence and first whole sign-off
=====================================================

Runs ``tile-07`` and ``tile-08``. In ``tile-07`` the layout of ``tile-06``, rebuilt with the fault
reports that every stage now writes, passed the flow gate, was proved equal to the RTL and went
through every sign-off check for the first time. Its slack and cells are those of ``tile-06``. In
``tile-08`` the scan swap also joins the test enable of every inferred clock gate to ``scan_en``,
and each check that depends on the layout was run again on the result.

Flow gate
---------

Each layout stage now writes ``STAGE.checks.rpt`` beside its summary: endpoints and ports that the
constraints leave untimed, register clock pins without exactly one clock, constraint patterns that
match nothing, placement faults, macro faults, supply pins off a supply net and, on routed stages,
the router's DRC count. ``make tile-gate`` reads those of ``6_final`` and the slack of its summary:

.. code-block:: text

   PASS  pv_tile.flow.sdc             constraint patterns that match nothing: 0
   PASS  pv_tile.flow.drc             router DRC violations: 0
   PASS  pv_tile.flow.setup           worst setup slack (ps): +15.2
   PASS  pv_tile.flow.hold            worst hold slack (ps): +6.4
   flow gate pv_tile 6_final: PASS

It was seen to fail on two bad inputs: a copy of the final reports with the setup slack set to
-12.3 ps, and the final stage run again with an SDC line naming a port that the tile lacks
(``get_ports cfg_parity``). A pending row under ``pv_tile.flow.sdc`` turned the second into OPEN,
and a row under a check that passes failed the gate.

Equivalence
-----------

The final netlist, with its scan chains stitched, was proved equal to the RTL in 22 s. The
reference is the synthesized sources with ``scan_out`` left out, the netlist is a copy with
``scan_out`` made internal and the fill and tap cells left out, and ``scan_en`` is held at 0. The
two register files are compared at their pins. A copy of the netlist with one ``AND2x2`` turned
into an ``OR2x2`` was found unequal after 744 s. The verdict lines are kept in the tools' log
excerpts.

Sign-off
--------

The whole run took 29 minutes. 25 checks passed, six had nothing to judge, and three failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1284 s
           fail all: 80 % (at least 85), 24 of 30 caught (9 others proved equivalent)
   FAIL  gatesim      0 of 22 items passed, 1337 s
           fail synth/test=full_load: fails from seed3, ones: BENCH FAIL, after: BENCH ERROR at cycle 10: rg_out_valid high during rg_rst_n
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pv_tile: run once with --record, and commit it
   SIGNOFF FAIL pv_tile (not signed off): 25 passed; failed: mutants, gatesim, record

None of the three lies in the constraints or the layout, so nothing in the flow was changed.

The six surviving mutants of the wide draw are in the string unit's ``step_low`` select, two
exponent compares of the adders, the lane's ``vmax`` order, bit 20 of lane 1's ``rs`` and the zero
test in ``u_add_vj``. No bench test sees any of them. The control draw caught 17 of 20 (85%, bar
70%).

Gate-level simulation failed in every test from the start state of seed 3 and from all ones, for
the synthesized and the final netlist alike, and passed from seeds 1 and 2. The failing check is
the bench's own on the ring's output during the ring reset. Its flags for a reset seen in the
cycle before had no start value, so from a random or all-ones start the check fired in the first
cycle of the reset, while the ring's output still held its start value. The RTL bench, started
from the state of seed 3, failed in the same way. With start values given to those flags in the
bench, the check alone was run again (``--only gatesim``). All 22 runs passed, and only the two
pending rows written for them after the whole run were left to fail, so they were removed:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 956 s
           fail pending/synth/*: nothing fails under the pending row pv_tile:gatesim:synth/*: remove the row
           fail pending/final/*: nothing fails under the pending row pv_tile:gatesim:final/*: remove the row

The sign-off record has no row for the tile yet. It is to be written by a whole run once the
mutants pass. The mutants and the record stand in the pending list with their figures.

Clock gates on scan_en
----------------------

Synthesis ties the test enable of the 2,704 clock gates that it infers low, which stopped every
chain from shifting. The scan swap now joins each gate's ``SE`` to ``scan_en`` and removes the tie
cells left without loads. The flow gate passes on that layout (setup +10.6 ps, hold +5.2 ps by the
flow's own timing), and the final netlist was again proved equal to the RTL in 23 s.

Sign-off was run on it for the logic, timing, layout and deck groups and for gate-level
simulation, in a folder of its own. Every check passed but routing, whose rule check was killed by
the kernel for want of memory while other jobs shared the machine:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 493 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 50 STEP 3042 ;; see .../routing/tile21-1.log
   PASS  gatesim      22 of 22 items passed, 2219 s
   SIGNOFF FAIL pv_tile (not signed off): 21 passed; failed: routing

Routing alone was then run again, on a quiet machine, and passed 6 of 6 items. The bench,
coverage and mutant checks do not depend on the layout and were not run again.

Figures
-------

=============================  =========  =========  =========
Figure                         tile-06    tile-07    tile-08
=============================  =========  =========  =========
setup slack, func SS (ps)      +16.8      +16.8      +13.6
hold slack, FF (ps)            +6.0       +6.0       +5.1
clock skew (ps)                19.6       19.6       23.9
port skew (ps)                 10.2       10.2       12.5
cell area (um2)                12365      12365      12149
utilization (sign-off)         not run    72.3%      71.1%
router violations              0          0          0
DRC deck violations            not run    0          0
power, workload (mW)           34.9       34.8       33.9
IR drop                        0.33%      0.33%      0.35%
equivalence with the RTL       not run    proved     proved
gate-level simulation          not run    22 of 22   22 of 22
=============================  =========  =========  =========

The ``tile-07`` simulation figure is that of the rerun with the bench's start values.

Not checked
-----------

Some passes rest on less than a full check. The RTL comparison leaves 848 of 48,585 compare points
(847 in ``tile-08``), the multipliers' first-stage registers (``s1_low``, ``s1_high``) and
``u_exp2.s3_linear``, to 20,000 random cycles. The final netlist's own proof against the RTL covers
them. The DRC deck ran on 39 of the die's 192 windows and left 19,694 markers (16,520 in
``tile-08``) of ten rules that stock blocks break too. LVS traced metal and vias to the cells' pins,
since the kit has no LVS deck. Paths through the register files, their power and the IR drop remain
estimates from the typical view. The shift mode was not searched for crossings, and scan shifting
itself is not simulated by sign-off.
