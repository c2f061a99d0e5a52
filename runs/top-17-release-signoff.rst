Release build: both levels' whole sign-off from a clean checkout
================================================================

Runs ``tile-10`` and ``top-17``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``a885e6a`` with an
empty ``build/``, at the RTL of ``41001b5``. The tile's layout is that of ``tile-08``, rebuilt byte for byte. The top's
layout is that of ``top-16`` with supply pins on the M8 straps as well as on M9, so the abstract offers both mesh
layers; its signal routing and timing are those of ``top-16``. The make run built both levels to GDS, ran both sign-off
runs and then the project's scripts, one after the other.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pv_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.388e+05 (at most 1.861e+05) [open: 238,796 um2 against the goal of 186,100 um2 ...]
   SIGNOFF OPEN pv_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top but ``goals`` passed, the clock and electrical checks that ``top-08`` had failed among them:

.. code-block:: text

   port_skew/func/SS/clk   0.01529 ns (at most 0.041665), ...write_data_q[0]$_DFFE_PP_/CLK at 0.5061, mean 0.4908; 0 of 695 port registers over
   slew/func/TT            29.374 ps (at most 60), u_bcast.g_pair[0].band_vin[2]$_DFFE_PP_/CLK; 0 of 15043 pins over
   drop/VDD                1.1486 % (at most 2), 8.04 mV at u_tile2 (309.726, 146.157)
   drop/VSS                1.2887 % (at most 2), 9.02 mV at u_tile4 (562.206, 145.773)

====================================  ===============  ===============
Figure                                ``tile-10``      ``top-17``
====================================  ===============  ===============
setup, func SS                        +13.6 ps         +6.8 ps
hold, func FF                         +5.1 ps          +7.9 ps
clock skew                            23.9 ps          80.3 ps
port skew, clk                        12.5 ps          15.3 ps
clock-pin slew, TT                    32.5 ps          29.4 ps
static IR drop (estimate)             0.35%            1.29%
power, sign-off bench (estimate)      33.9 mW          308.2 mW
mutants, all and control              27/30, 19/20     27/30, 14/20
lines and branches                    99.6%, 99.7%     99.4%, 99.1%
die area                              18,562 um2       238,796 um2
run time                              38 min           about 60 min
====================================  ===============  ===============

The top's power counts each tile with the 33.9 mW of the tile's own run, and the memories at the limits' figures, so it
is an estimate. The two drops add to 1.63% against 2.5%.

The engine's control mutants meet their bar of 70% with no margin. The six control survivors hold a valid or enable at 1
(``u_tile1.u_cfg.tile_enable``, ``in_valid`` and ``s1_valid`` of three multipliers, ``read_q`` of tile 1's state
memory and ``u_feeder.gain_valid``). No bench run detects them, and no case was added for them in this build.

Own scripts
-----------

.. code-block:: text

   pv_tile: 0 of 35 checks missed
   MISS  utilization 14.8% (10487 um2 of cells over 70990 um2 of core outside macros and keep-outs), target 62% +- 3
   equivalence of build/pv_tile/6_final.v: exit 0 after 17 s
   equivalence of build/pv_engine/6_final.v: exit 0 after 20 s
   PASS: scan chains of pv_tile traced and shifted, 16 chains
   PASS: scan chains of pv_engine traced and shifted, 144 chains
   PASS: reset check, 6 runs
   PASS: reset runs from random starts, 17 runs
   handoff_check: all 15 checks passed
   flat timing: PASS (67 s)

Flat timing reads setup +7.0 ps at SS and hold +2.8 ps at FF across the hierarchy in both modes, against +7.9 ps for
the top with the tile's views. The clock reaches the top's registers 490.8 ps after the ``clk`` pin on average at SS,
the tiles' registers 259.5 to 260.1 ps after the tile clock pins, and the ``rg_clk`` registers 354.7 ps after theirs.

The hand-off check found the LEF and GDS outlines equal, 974 of 974 signal pins and the supply pins on M8 (44 shapes a
net) and M9 (184) in both, and the setup arc of ``lk_in_data[0]`` in each Liberty view within 0.2 ps of the block's own
timing (-198.8, -178.2 and -164.4 ps at SS, TT and FF).

Power of the three workloads, at TT over each workload's sustained block of the bench, on the routed netlists with
both levels' SPEF (1,549 s):

==========  ========  =========  ========  ==========
Workload    Total     Own top    Tiles     Std cells
==========  ========  =========  ========  ==========
full_load   427.0 mW  13.9 mW    413.1 mW  367.3 mW
two_input   122.9 mW  11.5 mW    111.4 mW  105.3 mW
idle        19.8 mW   10.5 mW    9.3 mW    16.3 mW
==========  ========  =========  ========  ==========

.. code-block:: text

   idle standard cells / full load              4.4%      15%  PASS
   two-input total / full load (estimate)      28.8%      40%  PASS

Disabled tiles draw 1.16 mW each. Totals that hold the memories (59.7 mW at full load) rest on their typical-only
models and are estimates. The whole make run took 140 minutes.

Release bars
------------

``signoff run --release`` on the same build, each level in a run of its own:

.. code-block:: text

   SIGNOFF PASS pv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL pv_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The top's release run fails only on the die area goal, which the release bars do not admit as an open item.

Not run or not judged
---------------------

The floorplan check misses the top's utilization, which stands in the pending list. The sign-off command's DRC ran on 480
of the top's 2,400 windows, and LVS traced metal to the cells' pins, since the kit has no LVS deck. The frame memories
have no layout and are taken as their LEF pins.
