Release 1.4: the step_late flag by ECO on the routed top
=========================================================

Release 1.4 adds status bit 6, ``step_late``, to the top as an ECO on the routed database of release 1.3 (``top-21e``,
rebuilt by make as ``build/pv_engine/6_final.odb``). The tile does not change. ``rtl/``, ``tb/`` and ``model/`` stay as
released; make copies them to ``build/pv_engine_eco1/src`` and applies the patches of ``eco/`` there, synthesizes the
patched top again as the reference of equivalence, and runs ``flow/pv_engine/step_late_eco.tcl`` on the routed
database. The sign-off configuration is ``signoff/pv_engine_eco1.toml``.

The change
----------

No tool computes the functional patch, so the script writes it as gates. Every flop of the database has an inverted
output only, so the new logic reads the ``QN`` nets of the registers it needs, and a signal with many loads is taken
from the copy in its buffer tree nearest to the new cells.

======================================= ============================================================================
New flop                                Next state
======================================= ============================================================================
``u_link.step_late``                    set by a request accepted while ``600 <= since_accept <= 1022``, kept unless
                                        ``frame_flags_clear``, cleared by the core reset; the set wins
``u_cfg.core_status[4]``                ``step_late``, cleared by the core reset
``u_ring.u_status_sync.stage1[4]``      ``core_status[4]``, the crossing into ``rg_clk``
``u_ring.u_status_sync.stage2[4]``      ``stage1[4]``
======================================= ============================================================================

The ring's read multiplexer already gives 0 in bit 6 at address 0x200, so its output to ``read_low[6]`` is ORed with
``stage2[4]`` where the header address is exactly 0x200. The 31 new cells are 4 scan flops (``SDFHx1``), 8 inverters, 8
AND, 7 OR and 3 NOR gates, and one hold buffer that timing repair put on a new net of the late request's path from
``lk_in_valid``. Each new flop takes the clock and scan enable nets of a neighbour of its own clock and joins that
neighbour's scan chain just ahead of it, so no chain ends on a new flop: the two ``clk`` flops went into chain 130
(1,011 to 1,013 flops) and the two ``rg_clk`` flops into chain 140 (827 to 829), and the script writes the chain report
with those lengths. Every released cell was locked while the detailed placer put the new cells into free sites. The
nets that gained or lost a pin lost their wires and were routed again with the new ones: 39 released nets changed
connections (the counter, header address, reset, clock, scan enable and scan nets that the new cells join), and the
router also rewired 6 released nets beside them whose pins did not change, so the frozen check counts 45 released and
31 new nets as rerouted.

Figures
-------

========================================= ======================= =========================
Figure                                    Release 1.3 (top-21e)   Release 1.4 (eco1-01)
========================================= ======================= =========================
setup slack at SS, sign-off               +21.5 ps                +21.8 ps
hold slack at FF, sign-off                +5.8 ps                 +5.8 ps
setup and hold, the flow's own extraction +16.8 ps, +5.8 ps       +17.4 ps, +5.8 ps
router DRC                                0                       0
cell area, sign-off                       12,105.9 um2            12,109.4 um2
wire length                               868,116 um              868,508 um
power, full load                          314.711 mW              314.716 mW
registers                                 15,043                  15,047
scan chains 130 and 140                   1,011 and 827 flops     1,013 and 829 flops
========================================= ======================= =========================

The frozen check, with the goals set before the first run from the change's size (30 cells and about 100 nets):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 320 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   figures: crossings=2449 cells_added=31 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=76

The hand-off folder's pin order equals release 1.3's.

What failed on the way
----------------------

- The first routed ECO timed the new synchronizer stage at -681.8 ps. The constraints' bound on the paths into the
  synchronizers is a set of pins found when the constraints are read, before the new stage existed. The script now
  reads the constraints again after the edits.
- The lk_in_valid path into ``step_late`` missed hold by 6.6 ps at FF. Timing repair now runs on the new nets alone,
  with every released cell and net held, and added one buffer.
- Sign-off's netlist reader refused a net named like a cell, its extraction left 15 nets of the new bus-bit flops
  without parasitics because their names lacked the released flops' escaped brackets, and a net name with a backslash
  broke its SPEF reader. New nets now have plain names of their own, and the flops are named as the released ones are.

Sign-off
--------

The ECO's sign-off with ``--release`` (run ``eco1-02``, six cores, the machine otherwise idle but for a scan shift
and a reset check of a few minutes) gave SIGNOFF PASS in 2 hours 40 minutes, most of it in drc:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 394 s
   PASS  frozen       5 of 5 items passed, 545 s
   PASS  bench        16 of 16 items passed, 687 s
   PASS  slack        36 of 36 items passed, 1196 s
   PASS  rtl          7 of 7 items passed, 1552 s
   PASS  lvs          7 of 7 items passed, 1651 s
   PASS  power        4 of 4 items passed, 2431 s
   PASS  clocks       16 of 16 items passed, 2786 s
   PASS  ir           2 of 2 items passed, 3390 s
   PASS  gatesim      24 of 24 items passed, 5443 s
   PASS  mutants      2 of 2 items passed, 6837 s
   PASS  drc          3 of 3 items passed, 9592 s
           note: the deck ran on 365 of the die's 1824 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pv_engine_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The record's rows of ``pv_engine_eco1`` came from an earlier run with ``--record`` of bench, size, placement, routing,
power, slack, exceptions and constrained on the same layout, since a release run can't record. The mutant check drew
the same nine survivors as release 1.3's run, each with a kept proof or test; none of its 50 mutants fell on the new
lines, so the new logic's mutations were tried by hand on the patched copy instead: a window bound moved by one either
way, no clear at the end of a transfer, no clear by the core reset and the flag in another bit each fail a bench run, and
a clear that wins over the set fails the link's unit testbench.

Not run or not checked
----------------------

- The tile's sign-off that the levels check reads is the release 1.3 run (``tile-12``), on a tile GDS that is byte for
  byte that run's; the tile was not judged again.
- The own scripts on the ECO's netlist: scan shift (144 of 144 chains) and the four-state reset check ran; flat timing,
  the power of the three workloads, the random-start reset runs and the hand-off read-back were not run on it.
- The rule that a late request wins over the end of a transfer can't be reached from the ports; the link's unit
  testbench checks it.
