Top: equivalence of the routed netlist
======================================

Run ``top-08`` (commit ``f3abd9a``, RTL of ``41001b5``). The project's equivalence job gave no answer
on the top's final netlist within its budget of 300 s, nor within 1,511 s with the resets named,
where it had proved ``top-07`` in 15 s. The checker found no relation between the registers of the
two designs and listed 2,267 registers without a partner. The netlist itself is correct: the
sign-off command's own equivalence check passes on it, and the job proves it once the clock gate
described below is folded.

Stage at which the proof is lost
--------------------------------

The databases of the placement and clock tree stages of ``top-08`` were written out as netlists and
checked with the committed job on 4 threads, beside the synthesized netlist (the final one is the
job's own run). The synthesized and placed netlists prove, and the clock tree stage is the first
that does not. The synthesis log shows that the high-effort search kept the medium-effort
build, so the effort setting did not change the netlist.

==========================  ===========  ========
Netlist                     Verdict      Time
==========================  ===========  ========
synthesized                 proved       20 s
placed                      proved       18 s
clock tree                  no answer    286 s
final                       no answer    280 s
==========================  ===========  ========

The clock stage makes a twin of every clock gate whose registers lie on both sides of the tile row,
for the registers in the south band:

.. code-block:: text

   clock gates split between the bands: 56

The split alone, applied to the placed netlist with nothing else of the clock stage, reproduces the
fault, and one of the 56 gates carries it:

===============================================  ===========  ========  =====================
Placed netlist with                              Verdict      Time      Registers unpaired
===============================================  ===========  ========  =====================
all 56 gates split                               no answer    285 s     2,267
the 55 gates that synthesis inferred split       proved       18 s
``u_ring.u_held_gate.u_icg`` split alone         no answer    282 s     2,212
===============================================  ===========  ========  =====================

The clock tree netlist with every twin folded back into its original gate proves in 19 s.

Cause
-----

``u_ring.u_held_gate.u_icg`` is the gate of the ring's held set, which ``pv_ring`` instantiates
through ``pv_clock_gate``. Its registers lie on both sides of the tile row, so the clock stage gave
it a twin:

=================  =====  ==================  ========================
Register           Bits   On the gate, north  On the twin, south
=================  =====  ==================  ========================
``held_type``      2,112  21                  2,091
``held_string``    128    0                   128
``held_inputs``    8      0                   8
``held_global``    192    0                   192
=================  =====  ==================  ========================

.. code-block:: text

    ICGx1_ASAP7_75t_SL \u_ring.u_held_gate.u_icg  (.ENA(net14933),
       .GCLK(_016221_),
       .SE(net14638),
       .CLK(clknet_leaf_28_rg_clk));
    ICGx1_ASAP7_75t_SL \u_ring.u_held_gate.u_icg_south  (.ENA(net14931),
       .GCLK(_016221__south),
       .SE(net14636),
       .CLK(clknet_leaf_6_rg_clk));

The equivalence reference keeps every gate that the RTL instantiates (146 of them) as a library
cell, and the checker pairs each with exactly one gate of the netlist. The twin has no partner, so
the 2,419 registers behind it cannot be related to the reference's held set, and the search ends
without an answer rather than with a difference. The undecided compare points begin with the
reference's ``held_type`` word. A gate that synthesis inferred has no counterpart in the reference,
whose registers carry the enable themselves, and any number of copies can stand for that enable.
The 55 inferred twins are still listed among the registers without a partner (2,267 against 2,212),
but they do not block a proof.

The other changes of ``top-08`` are cleared by the table above and by the fix below: the RTL is that
of ``top-07``, the synthesized netlist proves, and the route stage's scan-enable tree and port
buffer are in the final netlist that the fixed job proves.

Fix
---

``tools/equivalence.sh`` now finds every gate of the netlist that the reference lacks and that is
named after a gate which the reference holds (``<gate>_south`` here). Each such twin is folded into
its original in two copies of the netlist: one in which the remaining gate keeps the original's
clock, enable and test enable, and one in which it takes the twin's. Both copies are checked, and
the verdict is a proof only if both prove. A fault on either gate's inputs therefore shows in one of
the two. The job's thread count now follows ``THREADS``. A netlist without such twins, as the
tile's, is checked once as before (the tile's final netlist proves in 23 s).

.. code-block:: text

   clock gates folded into their originals: u_ring.u_held_gate.u_icg_south

   unproved 0
   seconds 28

To check that the fold hides no fault, a copy of the final netlist had the twin's enable taken from
the gate of the ring's input registers. The copy on the original's inputs proved and the copy on the
twin's gave no answer, so the job ended with ``unproved 1`` after 295 s.

The layout is left as it is. Leaving every instantiated gate whole in the clock stage (the split
loop of ``flow/pv_engine/clock.tcl`` skipping a gate whose name ends in ``u_icg``) also gives a
netlist that the committed job proves, in 13 s, but the held set's 2,440 registers then share one
gated branch, and the layout loses its timing. The flow on 4 threads without the change rebuilt the
final netlist of ``top-08`` exactly, so the figures below differ by the change alone.

========================================  ==========  ==================
Figure                                    top-08      held gate whole
========================================  ==========  ==================
setup WNS after the clock tree (ps)       +5.3        +10.5
hold buffers after the clock tree         5,140       7,629
setup WNS after the route (ps)            +22.9       -131.9
setup TNS after the route (ps)            0           -1,516.1
cell area after the route (um2)           12,232      12,841
========================================  ==========  ==================

Most of the added hold buffers lie on the inputs of the held set.

Result
------

==================================  ================  ==================  ========
Netlist                             Job               Verdict             Time
==================================  ================  ==================  ========
``top-07`` final                    single            proved              15 s
``top-08`` final                    single            no answer           280 s
``top-08`` final, resets named      single            no answer           1,511 s
``top-08`` final                    folded twice      proved, both        28 s
==================================  ================  ==================  ========

Not checked here: the make targets ``top-equivalence`` and ``top-gate``, since the script was run
directly on a copy of the final netlist and its synthesis stages, and a whole sign-off run.
The fold does not compare the cell types of a twin and its original. The earlier trial in which the
twins became buffers was not repeated: a buffer fed from the gate's clock input drops the enable of
the registers behind it, and one fed from the original's output is the fold itself.
