Top: narrow read ports, local band enables and a north band
===========================================================

Runs ``top-01`` (commit ``0753668``) and ``top-02`` (commit ``8f9bf1e``), both placed at SS with 5% OCV and 25 ps of
setup uncertainty.

Cause
-----

The first placement missed by 170 ps. Its worst paths started at the ``rst_n`` pin and reached the link's step counter
through the port-masked ``lk_in_ready``; others ran from ``u_feeder.word_valid`` to the enable of a clock gate in the
operating-point band on the far side of the die, and through feeder multipliers whose operands came through wide
selects in the same cycle:

::

    u_link.since_accept[6]$_DFF_P_/D            782.6  952.5 -169.9 (VIOLATED)
    clockgate$_2040/ENA (ICGx1_ASAP7_75t_R)     756.7  862.8 -106.1 (VIOLATED)
    u_feeder.u_weight_g.s1_high[23]$_DFFE_PP_/D 765.7  859.7  -94.0 (VIOLATED)

Global routing failed with M6 at 109%, because the ring exported its whole held set (2,440 wires) and the
configuration unit its two type tables (1,920 wires) across the memory row. The ring's write and held sets had no clock
gate, since synthesis infers none for registers with a synchronous reset, so only 81.7% of the top's flops were gated.

Fix
---

The link's internal accept no longer depends on the reset pin; each band register takes its enable from its own band
segment; every feeder unit starts from a register; the ring's sets and the result band sit behind explicit clock gates
that reset opens; the held set and the type parameters are read through 24-bit and 124-bit ports. The floorplan gained a
north band for the link and Norton units and set the memories upright in two groups of four with route space above
them. The bench passes all eleven runs with the same 578-cycle latency.

Result
------

============================ ========== ==========
Figure                       top-01     top-02
============================ ========== ==========
setup WNS, placed (ps)       -169.9     +31.4
hold, placed (ps)            -3.3       -6.4
utilization                  59.5%      59.9%
clock-gating share           81.7%      98.4%
SLVT share                   8.1%       3.5%
die (um)                     991.7 x    996.0 x
                             186.3      237.6
============================ ========== ==========

The placed top of this run was pictured with the tiles blue and the frame memories green; that picture of the banded
outline is no longer kept.
Hold at placement is repaired after the clock tree. The clock tree, global route and detailed route of ``top-02`` are
not judged here.
