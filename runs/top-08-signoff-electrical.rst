Top: first whole sign-off, scan enable and gated clock slews
============================================================

Run ``top-08``: the whole sign-off run of ``top-07`` and the layout changes it called for, on the RTL
of ``41001b5``. Placement is that of ``top-07``; the clock tree and the route stage changed.

The whole run of top-07
-----------------------

``signoff run signoff/pv_engine.toml`` on ``top-07`` passed lock, design, bench, coverage, gatesim,
size, equivalence, rtl, structure, crossings, placement, macros, grid, routing, power, IR, DRC, LVS,
corners, parasitics, slack, sdc, constrained, exceptions and goals, and failed these:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 710 pins over; worst clockgate$_329/SE 0.3547 ns (at most 0.2)
                      slew/func/FF: 6 pins over; worst clkbuf_leaf_2__017796_/A 0.3238 ns (at most 0.2)
   FAIL  clocks       port_skew/func/SS/clk: 0.053496 ns (at most 0.041665), 1 of 695 port registers over
                      slew/func/TT: 94.175 ps (at most 60), u_cfg.write_tile[2]$_DFFE_PP_/CLK; 7 of 15043 pins over
   FAIL  levels       pv_tile: build/signoff/pv_tile/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for pv_engine

and mutants only on a pending row that the new bench cases had emptied (``engine-03-mutants``). Its
figures: setup +10.0 ps at SS, hold +6.9 ps at FF, 307.8 mW with the tiles at their own run's power,
IR drop 1.29%, no DRC marker.

Causes
------

The functional constraints hold ``scan_en`` at 0 by case analysis, so the flow's repair never saw the
slew of its net, and the 710 scan flops and clock gates behind the last buffers had 355 ps at SS. A
repair with the enable released fixed it, but any later timing repair stripped the buffers of a net
it took as constant.

The clock leaf buffers at 320 ps hung on gates in the centre channel whose registers lay in both
bands, such as the gate of five bits of ``u_cfg.applied_types``: the gate sat at their centroid, and
its gated branch ran 160 um north and south from it.

Fixes, judged on copies of the route stage
------------------------------------------

========================================================= ============ ================================
Change                                                    flow setup   sign-off
========================================================= ============ ================================
enable released for a repair on extracted wires           -13.6 ps     not run
gates split between the bands, enable tree built at the   +16.8 ps     666 scan-enable pins over
clock tree                                                             (later repair stripped it)
enable tree built last on extracted wires                 -55.1 ps     not run (repair resized the
                                                                       critical paths)
enable tree built first on extracted wires, then held     +1.5 ps      slack passes, 4 pins over,
                                                                       ``lk_in_valid`` without a
                                                                       port buffer
port buffers put back and held                            +0.9 ps      -3.2 ps, 4 pins over
enable tree with a 30% margin                             -57.0 ps     not run
enable tree at the clock tree with a 20% margin, held     +20.1 ps     620 ps on a held branch
last setup repair with 20 ps in hand                      -0.2 ps      -4.4 ps on
                                                                       ``u_op_band`` centre to pair 3
enable tree repaired with every other net held, last      +22.9 ps     slack passes, 10 pins over
setup repair with wires 12% slower (kept)
general slew repair with a 25% margin                     -102.8 ps    not run
========================================================= ============ ================================

Sign-off reads the long band nets up to 18 ps slower than the flow's extraction, so the last setup
repair now sees the wires 12% slower than the constraints' derate and then sets the derate back. A
gate whose registers lie in both bands gets a twin for its south registers (56 gates). The scan
enable's tree is repaired alone, every other net held, and is then held itself. Every data input gets
its port buffer back, held.

Result
------

=============================  ==========  ==========  ==========  ==========
Figure                         placed      clock tree  global      detailed
                                                       route       route
=============================  ==========  ==========  ==========  ==========
setup WNS, SS (ps)             +37.4       +5.3        +15.9       +22.9
setup TNS (ps)                 0           0           0           0
hold, FF (ps)                  -6.1        +6.3        +5.6        +6.0
cell area (um2)                10491       11641       11900       12232
overflow (tracks)                                      75
router violations                                                  0
=============================  ==========  ==========  ==========  ==========

The global route leaves 75 tracks on 75 edges in the router's reserve and no edge short of tracks.
Flat timing across the hierarchy on this layout passes in both modes at SS and FF: setup +10.6 ps
(inside the tiles) and hold +5.2 ps at FF.

Not fixed: the slews of about ten long nets that cross the tile row through the centre channel, whose
rows lie only in its three windows, at up to 250 ps where 200 ps is allowed (a general repair with a
larger margin lost 100 ps of setup).

Whole sign-off of top-08
------------------------

``signoff run signoff/pv_engine.toml --record`` at ``423cd34`` passed 27 checks, levels among them
(the tile's own whole run passed), and failed these, now in ``signoff/pending``:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 10 pins over; worst load_slew28083/A 0.2496 ns (at most 0.2)
   FAIL  clocks       port_skew/func/SS/clk: 0.055039 ns (at most 0.041665), u_cfg.init_done$_DFFE_PP_/CLK at 0.5771, mean 0.5221; 3 of 695 port registers over
                      slew/func/TT: 84.842 ps (at most 60), u_feeder.word[57]$_DFFE_PP_/CLK; 9 of 15043 pins over
   figures: setup_slack_ns=0.013023 hold_slack_ns=0.002178 power_mw=308.33

Hold at FF reads +2.2 ps there against +6.0 ps in the flow and +5.2 ps flat. The IR drop is 1.29%
on the top's grid, 1.62% with the tile's 0.33%. The project's equivalence job gives no answer on this
netlist within its budget, where the sign-off command's equivalence check passes.

