Release 1.1: the hub outline's sign-off
=======================================

Runs ``tile-11`` and ``top-19f`` under sign-off, at the RTL of ``41001b5``. Both levels were built with ``make`` at its
default thread count in a copy of the tree whose build inputs equal release 1.1 (``28819ba``), with an empty
``build/`` apart from the tile's synthesized netlist, which is that of release 1.0. The sign-off runs used
``--record``. The project's own scripts ran on the same build.

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4474 s
           all | 90 % (at least 85), 27 of 30 caught (9 others proved equivalent)
           control | 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   ir | drop/VDD | 0.23714 % (at most 0.5), 1.66 mV
   ir | drop/VSS | 0.25 % (at most 0.5), 1.75 mV at u_state_memory.u_macro
   SIGNOFF PASS pv_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   OPEN  clocks       13 of 16 items passed, 1172 s
           fail port_skew/func/SS/clk: 0.15052 ns (at most 0.041665), u_feeder.u_op_band.g_pair[3].band_addr[1]$_DFFE_PP_/CLK at 0.4371, mean 0.5877; 1 of 695 port registers over
   PASS  drc          3 of 3 items passed, 4144 s
   PASS  gatesim      24 of 24 items passed, 2380 s
   PASS  mutants      2 of 2 items passed, 3334 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pv_tile: build/signoff/pv_tile/report.json says FAIL
   SIGNOFF FAIL pv_engine (not signed off): 27 passed; failed: levels; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check read the tile's first run on the same layout, which failed only its ``record`` comparison
against release 1.0's figures (power 34.6 mW against 33.9 mW, wire length 288,291 um against 280,600 um). The tile's
second run, with ``--record``, wrote to another folder and passed; the top was not run again against it.

====================================  ===============  ===============
Figure                                ``tile-11``      ``top-19f``
====================================  ===============  ===============
setup, func SS                        +16.5 ps         +29.9 ps
hold, func FF                         +5.3 ps          +8.8 ps
port skew, clk                        15.4 ps          150.5 ps (open)
clock-pin slew, TT                    32.0 ps          34.0 ps
static IR drop (estimate)             0.25%            1.10%
power, sign-off bench (estimate)      34.6 mW          314.0 mW
mutants, all and control              27/30, 19/20     27/30, 14/20
lines and branches                    99.6%, 99.7%     99.4%, 99.1%
die area                              18,583 um2       180,008 um2
====================================  ===============  ===============

Own scripts
-----------

.. code-block:: text

   pv_tile: 0 of 35 checks missed
   pv_engine: 0 of 208 checks missed
   area  core 177542 um2, macros 154280 um2, keep-outs 5981 um2, free 17282 um2 (...), cells 10461 um2 (...)
   equivalence of build/pv_tile/6_final.v: exit 0 after 26 s
   equivalence of build/pv_engine/6_final.v: exit 0 after 17 s
   PASS: scan chains of pv_tile traced and shifted, 16 chains
   PASS: scan chains of pv_engine traced and shifted, 144 chains
   PASS: reset check, 6 runs
   PASS: reset runs from random starts, 17 runs
   handoff_check: all 16 checks passed
   PASS  cells defined once: 286 cells, 0 renamed copies, 0 drawings under more than one name
   idle standard cells / full load              4.9%      15%  PASS
   two-input total / full load (estimate)      29.0%      40%  PASS
   FAIL func slow: flat setup slack -1.0 ps, TNS -1.0 ps, 1 endpoints, worst from ports
   FAIL func fast: flat hold slack -4.0 ps, TNS -11.6 ps, 6 endpoints, worst to ports
   OPEN  pv_engine.flat_timing [open: ...]

Flat timing misses only at the ``clk`` ports. It counts their budgets from the register nearest the mean arrival of
every register, tiles included (617.1 ps at SS), while the top's own timing and its hand-off views count from the top's
registers (587.7 ps). Against the later reference ``fs_tvalid`` to ``u_frame_store.dropping`` loses 33.3 ps of setup
(+32.3 ps to -1.0 ps), and six ``lk_out_data`` outputs lose 14.5 ps of hold (+10.5 ps to -4.0 ps). Every path between
the levels meets timing flat (setup +60.3 ps tile to top, +70.9 ps top to tile; hold +10.8 ps and +41.0 ps at FF). A
repair that kept 35 ps in hand at the ports (run ``top-19g``) moved the placement and lost 138.6 ps, so it was dropped,
and the miss stands in the pending list.

The port skew miss is one register. The top's own scan chains are stitched by location in stripes, and chain 137, the
east-most, ends on a band register of pair 3 in the south strip, whose branch below its leaf is shallow. The hub's
registers, which set the port registers' mean, sit below deep subtrees of the leaves nearest the hub. The same
register is a band register in ``func``, and its scan output is idle there.

Survivors
---------

The ten surviving mutants of release 1.0 were worked through. None can be seen at the ports, and a bench that
reaches inside the design is refused by sign-off's design check, which also ruled out an assertion module bound to
the register file that caught one of them.

============================================= ===========================================================================
Mutant                                        Reason it survives
============================================= ===========================================================================
three multipliers' stage enables held at 1    equivalent: the stage registers reload the values they hold, because the
(``s1_high``, ``s2_round``, ``s2_sticky``)    operand registers ahead of them load only when their stage is valid
                                              (proved by induction on a miter of ``pv_fmul``)
the adder's ``exp_diff > 19`` bound           equivalent: a shift of 18 or 19 leaves only the sticky bit (proved)
lane 1 ``u_add_vj`` zero test                 equivalent: two zero operands give exponent 0, which flushes to +0 (proved)
``vmax_order`` bit 0                          equivalent: the clamp differs only when v equals vmax, and both choices
                                              give vmax (proved)
``u_tile1.u_cfg.tile_enable`` held at 1       never triggered: the tile's enable and the step's active flag come from
                                              the same configuration write and agree at every step start
``u_feeder.gain_valid`` held at 1             never triggered: the first-word flag is set only with its valid
``update_valid[0]`` in the string unit        never triggered: ``imax`` would have to change in an update's first
                                              cycle, and steps start at least 600 cycles apart
tile 1's state memory ``read_q`` held at 1    repeats reads whose data nothing uses; seen only at the memory's pins
============================================= ===========================================================================

Not run or not checked
----------------------

- ``signoff run --release`` was not run on either level. The top's first whole run on this layout was stopped by the
  kernel's out-of-memory killer at 12 minutes, while the continuous-integration rehearsal and the workload power ran
  beside it, and was run again alone.
- ``make signoff`` was not run as one command from a clean checkout. The levels were built by the same make targets in
  a copy of the tree, and the sign-off runs and scripts were started one by one; the tile's netlist came from release
  1.0's synthesis of the same RTL.
- Attempt A was judged at global route only, and none of its variants was signed off.
- The proofs behind the survivors' table were scratch runs of a formal tool on miters of single units; they are not
  kept in the project and are not part of any make target.
- The drop figures rest on the limits' memory power and the bump model of the integration notes, and the power
  figures on the memories' typical-only models; all are estimates.
