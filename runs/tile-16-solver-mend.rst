Solver mend: tile-16, top-26 and top-27
=======================================

Partially shaded strings could enter a limit cycle at low Vin (design review P1): four strings of type 6 with modules 0
and 1 at 100 W/m2, moved from 750 V to 100 V, cycled between 8.0 and 14 A against 8.633 A. The first mend
(``runs/tile-14-solver-ceiling-trial.rst``) settled it but did not fit the tile. This record covers the mend that was
kept, its layout, and what it left open.

Cause and mend
--------------

Substrings far above their solution creep down by one thermal voltage an iteration, and substrings that leave bypass
land on the shunt line far past their knee, so the string sum stays high with a small slope and the current runs away.
With the substrings right, the current still swings across bypass knees with dimax-bounded steps. The mend has three
parts, each in the specification (Solver), the model and the RTL, bit for bit:

- The start ceiling caps each substring's start at the lower of the junction voltages at which the diode alone and
  the shunt alone carry Ip - I, less t2, in fixed point (units of 2^-12 A, 2^-8 and 2^-10 V, one 64-entry table of
  reciprocals rounded up to 2^-12 for both b and Gsh). It costs one lane stage (42 stages).
- The string update keeps bounds on the current within each step and halves a step that would reach the bound on its
  side. An iteration in which a substring left bypass, or kept a positive voltage while above its photocurrent, sets
  no low bound, and one in which a substring fell below zero from a start above it sets no high bound.
- A nonzero step that leaves I + d at I moves I to the next f24 value in its direction. At a knee SR can hold the
  shunt slope of several substrings, and the step then falls below half an ulp of I (review P2, 3.72 mA off).

The bounds reuse the current adder in the idle cycles of the update, so the string tail is one cycle longer. The
latency is 580 cycles (limit 590) and the string loop keeps 12 of its cycles.

Each part answered a failure seen in the model. A ceiling from the diode alone left random array 7 at 25 V cycling
over two steps (a substring just below its photocurrent held 6.04 V against a solution of 1.46 V on the shunt line);
without the above-photocurrent rule, array 12 at 83 V set a low bound above the solution from an overstated SV; and
array 18 at 36.63 V stayed 4.1 mA off at a knee until the nudge. Capping the start at zero wherever Ip - I is not
positive, and keeping the bounds across steps while Vin and the terms are unchanged, were tried and dropped: the first
failed 33 of 368 grid cases, the second trapped the current at a wrong bound until the next refresh.

Model runs
----------

The runs below use the model of commit ``9af80d3`` (the kept mend). A case fails when a string is not within tolerance
by step 8 or leaves it again by step 16.

================================================================ ============ ================
Case                                                             unmended     mended
================================================================ ============ ================
the type 6 case                                                  never        step 3
sweep: photocurrent steps, limit cases and the 17 shaded cases   3 of 76      0 of 76
16 shaded arrays, Vin 5 to 115 V in steps of 5 V                 not run      0 of 368
200 shaded arrays below 111 V, 200 up to open circuit            not run      0 of 400
120 random jumps, 50 jumps from 0 V, 40 sunrises                 13 of 210    0 of 210
32 shaded arrays at 0 to 95% of open circuit in steps of 5%      not run      3 of 640
================================================================ ============ ================

The three failures of the last family are arrays 24, 43 and 45 at 5% of open circuit (37 to 41 V), with several knees
near the solution. They cycle over two steps and are listed open under P1.

Layout
------

The first tile (at 71% utilization, ``b9b6f73``'s parent) missed setup by 169 ps. The worst end was the ceiling's
``s2_shunt``, whose one stage held the string context's read of Gsh by tag, the table, an 18 x 13 multiply, the shift
and the range test::

    Startpoint: g_lane[0].u_lane.tag[4][7]$_DFFE_PP_
    Endpoint: g_lane[0].u_lane.u_ceiling.s2_shunt[15]$_DFFE_PP_
                                -169.2   slack (VIOLATED)

The repair works from the worst end, stalled there, and left 1,013 ends short, the lanes' multipliers among them by up
to 143 ps. Gsh's and b's table entries and shifts are now registered a stage earlier (38 flops a lane), and the tile
then closed at +13.6 ps.

The tile's cells grew by about 7%. At the 68% target the die would be about 20,400 um2; at 71%, the top of the target's
tolerance, it is 19,573 um2 against the goal of 18,600 um2, which was set from the outline at RTL freeze. The top grows
with its tiles to 187,844 um2 against 186,100 um2. Both goals are listed in ``signoff/pending``.

The top's clock balance now takes the size of its last stage: one BUFx4 stage left 13.8 ps and a BUFx2 in its place
5.0 ps on the placement's estimate. After routing the tiles' registers lag the top's by 18.3 ps at SS (622.3 against
604.0 ps), about 13 ps more than the estimate, as on ``top-25`` (12.6 ps estimated, 22.0 ps routed). Flat timing
passes on ``top-26``: hold +5.0 ps at FF (to ``scan_out[128]``), where ``top-25`` failed by 13.7 ps. With the tile's
Liberty view in place of the flat tile, and the port budgets counted from the top's own mean, ``lk_in_data[168]`` to
``u_link.step_vin[168]`` is 11.5 ps short of hold at FF, as the top's sign-off then found (below).

============================================ ======================== ========================
Figure                                       tile-15, top-25          tile-16, top-27
============================================ ======================== ========================
tile synthesis, cells and flops              67,113 and 16,079        75,921 and 16,732
tile die (um)                                102.1 x 182.0            104.8 x 186.8
tile die area (um2, goal 18,600)             18,583                   19,573
tile utilization (target 68%)                67.7%                    70.4%
tile scan chain length (16 chains)           1,005                    1,046
tile setup / hold after route (ps)           +13.3 / +5.5             +13.6 / +6.6
tile SLVT share, placed and final            9.5% and 12.8%           19.9% and 18.1%
top die (um)                                 954.4 x 188.5            971.7 x 193.3
top die area (um2, goal 186,100)             179,865                  187,844
top setup / hold after route (ps)            +22.5 / +8.1             +18.0 / +7.0
flat timing hold at FF (ps)                  -13.7                    +4.7
latency (cycles)                             578                      580
============================================ ======================== ========================

Review
------

A review of the kept mend, given the requirements, the plan and the changed specification, worked about 1,900 cases
through the model. No realistic case failed to settle at a new Vin. It found that photocurrent falls on shaded strings
now often need two to five steps where the unmended solver took one (P5, 40 of 77 random falls miss the four-iteration
rule against 8), since a substring on its knee restarts under the shunt's bound at the old current; that the ceiling
can lie below the solution where Ip - I is a few units and Gsh is below 2^-13 S (P6); and that P2 was not mended by the
ceiling, which the nudge then did. P3, P4, P5 and P6 stay open.

Sign-off
--------

The tile's sign-off ran on ``tile-16`` with ``--record`` at commit ``4532b01``, in a clean clone that built the tile
again from the RTL, with eight cores (52 min). Every check passed but ``goals``, which is open on the die area::

    PASS  slack        36 of 36 items passed, 258 s
    PASS  gatesim      22 of 22 items passed, 2493 s
    PASS  mutants      2 of 2 items passed, 2570 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 19573 (at most 18600) [open: die area 19,573 um2 (104.8 x 186.8 um, run tile-16) ...]
    SIGNOFF OPEN pv_tile (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Setup is +15.1 ps at SS and hold +6.0 ps at FF; power 36.4 mW at TT (34.6 mW at release 1.3); coverage 97.1% of lines
and 95.0% of branches; mutants 27 of 30 and 19 of 20. The four survivors are those of the kept proofs (the vmax clamp's
order bit, the adder's alignment limit, the zero test of the larger operand and ``zero_above``). The ``rtl`` check
passed with a note that 916 of 50,544 compare points, the ceiling's shunt and junction registers behind its two
multipliers, rest on 20,000 random cycles and are not proved. The run renewed the tile's rows of ``runs/signoff.csv``.

The top's sign-off ran on ``top-26`` with ``--record`` and was stopped before ``drc`` ended, once two failures had
shown. Bench, equiv, rtl, lvs, power, ir, routing, coverage, gatesim and mutants passed; two checks failed::

    FAIL  slack        34 of 36 items passed, 611 s
            fail hold/func/FF: -0.011533 ns (at least 0), lk_in_data[168] to u_link.step_vin[168]$_DFFE_PP_/D;
            28 of 34220 endpoints miss, by 0.1025 ns in all
    FAIL  clocks       15 of 16 items passed, 1759 s
            fail port_skew/func/SS/clk: 0.049272 ns (at most 0.041665), u_link.step_vin[28]$_DFFE_PP_/CLK at 0.6531,
            mean 0.6039; 1 of 700 port registers over

Sign-off counts the port budgets from the register nearest the mean clock arrival on its own extraction. Here that was
``u_cfg.next_types[145]`` at 353.2 ps at FF, while the link's port registers clock at about 430 ps, and the flow's
repair, on its own reference, had seen +7.0 ps. The route ECO now keeps ``port_hold_margin`` (20 ps) of hold in hand on
every input of the core clock, and moves a late port register up to two buffers (the one move it made left
``u_link.step_vin[28]`` late). A first rebuild with the margin on ``lk_in_*`` alone left ``lk_out_ready`` to
``u_link.out_valid_q`` 6.6 ps short. On the second (``top-27``), sign-off's slack and clocks checks pass (``--only``, in
their own folder)::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  clocks       16 of 16 items passed, 810 s

Flat timing passes on ``top-27``: setup +13.6 ps at SS, hold +4.7 ps at FF (+5.7 ps with the tile's Liberty view).

A whole run on ``top-27`` with ``--record`` was killed by the machine's out-of-memory killer after 14 checks had passed
(lock, size, placement, structure, design, grid, crossings, coverage, equiv, macros, electrical, parasitics, slack and
corners), since a CI rehearsal ran beside it. The other checks then ran with ``--only``, each set in its own folder::

    PASS  lvs          7 of 7 items passed, 530 s
    PASS  rtl          7 of 7 items passed, 574 s
    PASS  gatesim      24 of 24 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1439 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail pv_tile: build/signoff/pv_tile/report.json says OPEN [open: listed at the block's level]

Routing, sdc, constrained, exceptions, power and ir passed as well; mutants caught 27 of 30 and 14 of 20, and the three
survivors are those of the kept proofs (``string_low_above``, ``tile2_active``, ``link_vin_hold``). ``goals`` and
``record`` need figures of the whole run and did not run in these parts. ``drc`` alone passed::

    PASS  drc          3 of 3 items passed, 1712 s
            note: the deck ran on 392 of the die's 1960 windows; --seed draws others

Neither level is signed off: the tile's run is open on its die area, and the top has no whole run on ``top-27``. The
random-start reset runs were not run on these netlists.
