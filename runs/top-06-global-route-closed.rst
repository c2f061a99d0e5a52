Top: global route closed
========================

Run ``top-06``: the floorplan of variant m of ``top-05`` with the M8 and M9 straps set apart for
their length, through synthesis, placement, clock tree, global route and detailed route, on the RTL
of ``f7253c4``.

Floorplan
---------

The tile row sets the width, the memories and the routing study set the height of the south band,
and the link's pins set the width of the north centre. The rest follows from the cells that
synthesis gives (10,723 um2, with every flop at the size of ``SDFHx1`` and a growth factor of 1.14)
and the utilization target of 62%, which asks for 17,295 um2 of rows outside the macros and
keep-outs.

===============================  ==============================================  =========
Size                             Derivation                                      um
===============================  ==============================================  =========
core width                       8 tiles of 119.772, 6 channels of 4.32, the     993.82
                                 centre channel of 8.64, 0.54 at each end
south band                       centre of 64 (at least), tile keep-out 2.16,    67.50
                                 4-row strip 1.08, in whole rows
memory stack                     lift 0.54, memory 42.0, keep-out 2.16, free     53.34
                                 channel 8.64
north band                       tile keep-out 2.16, centre of 12.96 (at least)  15.12
north centre width               580 link pins at 0.384, 10 at each side         242.7
south centre width               rows left for the target: 17,295 less the       329.5
                                 north band (3,957), the strips (1,073) and the
                                 channel windows (70), plus the memories' keep-
                                 outs (8,978), over a centre of 64.26
core height                      67.50 + 154.98 + 15.12                          237.60
die                              core and 1.08 on each side                      995.98 x
                                                                                 239.76
===============================  ==============================================  =========

The placed cells came to 10,360 um2 over 17,330 um2 of rows, so the utilization by the project's
measure is 59.8%, within the check's 3 points of 62%. A growth factor of 1.10 aims the rows at 62%
for these cells, but that floorplan placed 63.9% and its global route overflowed the north centre
(variant o of ``top-05``), so 1.14 is kept. The channels between the tiles are 4.31 to 4.36 um wide,
and the centre one 8.63 um.

Clock tree
----------

At the slow corner the tiles' clock pins are at 274.3 to 276.1 ps. The top's registers on ``clk``
are at 509 to 544 ps (the units' means lie between 519 and 526 ps). By the tile's timing view, its
registers are 217 to 234 ps (early) or 256 to 273 ps (late) behind its pin, so about 491 to 549 ps.
Each memory's clock gate is moved one level up the tree after it is built, so that the memories are
clocked at 483 to 502 ps, 18 to 37 ps ahead of the registers that feed them: hold at their inputs
needed buffers on only 34 of their 592 input nets, and the read data leave earlier. The ring's
``rg_clk`` registers are at 310 to 324 ps.

The skew report still reads about 300 ps, since it compares the registers with the tiles' pins.

Route
-----

The first detailed route left 486 violations, all of them between the M8 and M9 straps:

.. code-block:: text

   Violations left: 393 Metal Spacing on M9, 93 Metal Spacing on M8.

Straps as long as the die need 1.0 um to their neighbours, where they had 0.9 um within a pair and
0.94 um between pairs. The straps now have 1.0 um within a pair on a pitch of 5.4 um. The static
drop of the placed top at the typical corner is 1.38% on VDD and 1.39% on VSS, under the 2.0%
share of the top's grid, and the bump feed points for sign-off were written again from this mesh.

After extraction, the ring's copies from the written set to the held set lost about 15 ps of hold
(-10.1 ps). The last step of the route stage now repairs hold on the extracted wires, which put in
8,039 buffers at 1,522 ends, and routes again.

Result
------

=============================  ==========  ==========  ==========  ==========
Figure                         placed      clock tree  global      detailed
                                                       route       route
=============================  ==========  ==========  ==========  ==========
setup WNS, SS (ps)             +0.6        -21.8       +10.6       -4.3
setup TNS (ps)                 0           -21.8       0           -8.6
hold, FF (ps)                  -6.0        +6.0        +4.7        +6.6
cell area (um2)                10360       11268       11534       12157
overflow (tracks)                                      10
router violations                                                  0
=============================  ==========  ==========  ==========  ==========

The global route has no gcell edge short of tracks, and 10 tracks on 10 edges run into the 25% that
the router keeps back:

.. code-block:: text

   [INFO GRT-9038] Overflow: 10 tracks on 10 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (352.3, 58.1) (354.5, 60.4) um: 102% of what detailed routing can fill

The tightest paths at each stage:

.. code-block:: text

   placed       rst_n -> fs_tready                                                  +0.6
   clock tree   rst_n -> fs_tready                                                 -21.8
   global route u_link.since_accept[1] -> u_link.ready_q                           +10.6
                u_feeder.u_temp_diff_p.y[10] -> u_feeder.u_scale_p.s1_high[19]     +13.6
                rst_n -> fs_tready                                                 +14.0
   routed       lk_in_valid -> clockgate$_878/ENA                                   -4.3
                lk_in_data[140] -> u_link.step_vin[140]                             +6.5

``rst_n`` to ``fs_tready`` runs from the middle of the north edge to the middle of the south edge
within one cycle, between the port budgets of 200 and 375 ps, and loses about 80 ps more to the
early and late arrivals at the reference register of both budgets. Its repeaters stand in the
windows of the centre channel.

The floorplan check finds no miss in 208, the SLVT share is 3.7% and 98.4% of the flops are behind
clock gates. ``signoff run --early`` on the placed top passes lock, placement, exceptions,
constrained and sdc. Synthesis, floorplan and placement with their checks take about two
minutes, and the stages to detailed route under three more.

Not checked here: the routed top's whole sign-off (slack at every corner, DRC, antennas, LVS,
equivalence, power), the final stage and its GDS, and the shift mode. The two routed misses of
-4.3 ps are on the link's clock-gate enables, behind the 330 ps budget of ``lk_in_valid``.
