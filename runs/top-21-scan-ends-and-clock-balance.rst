Top: scan chain ends and the tiles' clock mean
================================================

Runs ``top-21`` a to e, on the layout of ``top-19f`` and the tile of ``tile-11``. Release 1.1 left two misses at the
``clk`` ports. Scan chain 137 ended on a band register in the south-east strip, clocked 150.5 ps before the port
registers' mean, and flat timing missed by 1.0 ps (setup) and 4.0 ps (hold) at the ports, because it counts the
port budgets from the mean of every register and the tiles' registers lay 29.4 ps after the top's own. All four runs
were built on this machine, where ``top-19f`` built again from release 1.1 gave the same figures as before (placed
+35.1 ps, routed +23.4 ps and +8.8 ps).

Results
-------

============================= ========== ========== ========== ============ ============
Figure                        a          b          c          d            e
============================= ========== ========== ========== ============ ============
placed WNS (ps)               +61.5      +61.5      +35.1      +35.1        +35.1
top registers behind tiles'   39.4 ps    39.4 ps    23.3 ps    23.3 ps      23.3 ps
at the tree, before
delay stages (ps each)        none       1 (34.0)   1 (34.5)   1 (32.1)     1 (32.1)
clock tree WNS (ps)           +6.4       +1.5       +8.8       +8.3         +8.3
global route WNS (ps)         -52.1      -138.1     -238.0     +11.7        +11.7
global route hold (ps)        -31.2      -66.9      +4.0       +0.5         +0.5
overflow (tracks)             150                              60           60
routed WNS / hold (ps)        stopped    stopped    stopped    +16.8 / +5.9 +16.8 / +5.8
router violations                                              0            0
farthest port register from                                    54.8 ps      31.6 ps
the mean, SS
============================= ========== ========== ========== ============ ============

a. Each chain of the top started and ended on the flops nearest its pins, chosen at the first global placement, ahead
of the timed placement. The stripes of the other flops changed with the 32 flops taken out, the timed placement
moved (+61.5 ps against +35.1 ps), and global routing found the Norton sum's hold registers spilled into the north
strip east of the hub, clocked through an overloaded gate at 906 ps against 664 ps for their operand registers.
Detailed routing still had several thousand violations after nine passes and was stopped.

b. a with a buffer at every leaf ahead of all but the tile's pin. The top's registers came to the tiles' mean at the
tree, but the band registers moved with them. At global route the result bands' hold from the tiles missed by up to
136 ps, and the hold repair's 1,238 buffers took setup from +5.5 ps to -138.1 ps.

c. The chain ends moved after the timed placement instead, so the placement is that of ``top-19f``, with the delay of
b. The result bands' hold from the tiles missed by 33 ps. The repair at global route met setup at +33.4 ps and was then
taken back whole for the hold it cost (RSZ-9930), which left the operating-point band's far hop at -238.0 ps.

d. c with the delay only at the four leaves whose registers lie mostly in the hub (3,747, 3,055, 2,175 and 419 hub
registers, against 10 to 47 elsewhere). The other twelve leaves carry the strips' band registers, which keep their
clock and with it the margins of the hops between them and the tiles. Routing ended at +16.8 ps setup and +5.9 ps
hold with no violation. Flat timing passed (below), but sign-off's ``clocks`` check (run with ``--only``) found
three of 684 port registers past the limit at SS, the link's ``u_link.step_vin[189]`` at 673.4 ps against the port
registers' mean of 618.6 ps (54.8 ps against 41.7 ps). The link's registers spread from 591 to 673 ps below the north
leaves, the four latest behind their clock gates, and the leaf delay of d took the whole spread along.

e. d with a step in the route stage's ECO. On the extracted wires, each port register of ``clk`` more than 30 ps late
against the port registers' mean late arrival moves to the net ahead of the buffer that clocks it, and a register
behind a clock gate moves the gate instead. Four link registers were 52.6 ps late, each behind its own gate, and the
four gates moved up one buffer. Routing ended at +16.8 ps and +5.8 ps with no violation, and the farthest port
register lies 31.6 ps before the mean at SS (28.4 ps at FF), measured on the final SPEF in the way of the ECO step.
This is the layout of release 1.2.

Clock arrival
-------------

The routed trees of ``top-19f`` and ``top-21d`` at the slow corner, midway between early and late, from the final
SPEF. The tiles' registers lie 271 ps behind the tile pin in the tile's own view (273.9 to 274.3 ps in flat timing).

=============================== ========== ==========
Registers, mean (ps)            ``top-19f`` ``top-21d``
=============================== ========== ==========
hub (9,086)                     590.0      622.1
broadcast bands, north (204)    602.3      620.2
result bands, north (400)       605.4      638.4
operating-point bands, south    504.9      513.0
(292)
configuration bands, south      524.4      542.8
(124)
all of the top's (10,106)       587.6      618.6
tile clock pins                 336 to 350 340 to 345
=============================== ========== ==========

Flat timing of ``top-21e`` counts the port budgets from 616.9 ps at the slow corner and 393.2 ps at the fast one,
against the top's own 618.8 ps and 390.0 ps, and passes: setup +13.3 ps (inside a tile) and +15.5 ps on the top's
paths, hold +5.5 ps (inside a tile) and +7.5 ps at the ports (``top-21d``: +15.0 ps and +8.6 ps at the ports).

.. code-block:: text

   func   slow    setup  from ports    +15.5    +17.2    fs_tvalid -> u_frame_store.frame_error$_DFFE_PP_/D
   func   fast    hold   to ports      +7.5     +10.3    rst_n -> lk_out_valid
   flat timing: PASS (190 s)

The strips' band registers still lead the hub. The south bands, on shallow branches of a few dozen registers each,
are clocked about 100 ps before the hub's registers on average and up to 190 ps before at their earliest. This lead
was left as it stands. It takes time from the hop from the hub's centre stage to a band, and gives it to the hop from
the band into a tile, whose worst setup slack is +75.3 ps in flat timing. Delaying the bands by their full lead would
break that hop, and the hop from the hub out to the far pair is the tighter of the two at global route (runs b and c).

Not run or not checked
----------------------

- Runs a to c were stopped at detailed or global route, and their clocks were not read at the ports.
- The lag is measured on placement estimates at the tree. The routed lag came out 3 to 5 ps the other way, within
  half a delay stage, and it is not measured again after routing.
