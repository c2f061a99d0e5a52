Top: hub outline with the taller tile (attempt B)
=================================================

Runs ``top-19`` a to f, on the tile of run ``tile-11`` (102.1 x 182.0 um). The hub between tiles 3 and 4 holds the top's
logic and the eight frame memories in two upright columns of four, and a strip of four rows runs the full width along
the north and south edges. The floorplan script gives a core of 952.99 x 186.30 um with a hub 118.80 um wide, and a die
of 955.15 x 188.46 um (180,008 um2, 3.3% under the goal) at 5.07:1. Variant f is the release's layout.

.. image:: images/top-19-hub-placed.png

The picture shows the hub of variant f after placement, the west memory column mirrored so that both columns face the
logic between them.

Results
-------

========================== ========== ========== ========== ========== ========== ==========
Figure                     a          b          c          d          e          f
========================== ========== ========== ========== ========== ========== ==========
placed WNS (ps)            +33.3      +35.4      +34.7      +34.7      +51.8      +35.1
clock tree WNS (ps)        +0.4       +22.2      +30.2      +2.8       +4.1       +21.2
global route WNS (ps)      -209.8     -21.6      -47.8      +1.3       -27.9      +14.1
global route hold (ps)     -195.4     -20.4      -1.0                             +6.7
overflow (tracks)          3,138      80         13                               104
routed WNS / TNS (ps)                            -61.8/-824 -6.3/-13   -385/-6302 +23.4/0
routed hold (ps)                                 -4.5       +5.0       -16.6      +8.8
router violations                                21,976     21,976     258        0
========================== ========== ========== ========== ========== ========== ==========

a. The placer's own layout, with the link's pins 0.384 um apart. The result pins ran past the hub over tile 4 and
global routing overflowed in the north strip there. The far pairs' band registers stayed beside the hub, and the band
stage's clock gates, each serving all four pairs, clocked them 383 ps after the tiles' clock pins (-209.8 ps).

b. The band registers of each pair placed by the floorplan script in the strip at the pair's channel, and the link's
pins 0.192 um apart. The overflow fell to 80 tracks and the slack to -21.6 ps, still on the far pairs' band registers
behind gates that served every pair.

c. A clock split at the hub's middle feeding both strips' H-trees through equal trunks, a leaf for the whole hub below
a chain of six buffers, a twin of each inferred clock gate for each further region, and the link's pins in two halves
over the hub. The hub's single leaf carried about 13,000 sinks, and its gated branches differed by 300 ps
(``u_norton.hold_current`` at 703.7 ps against ``u_norton.operand_current`` at 400.7 ps, -35.9 ps), and the link's
input paths had picked up 15 hold buffers each. Detailed routing left 21,976 cut spacing faults on V6 over the tiles.

d. c with the hub's registers on the nearest leaves of either tree instead of a leaf of their own, no twin for gates
that the RTL instantiates, and gates that drive gates placed after those. Global routing met timing (+1.3 ps), and
the route ended at -6.3 ps on port paths. The V6 faults remained: with the tiles' M6 open in their abstract, the core's
M6 straps crossed every tile beside the tiles' own straps, and the tiles' grid joined them with a second via offset
by 8 nm from the core's at each crossing.

e. d without the tiles' grid. The core's M6 straps then crossed the tiles with no grid to cut them, the router found
258 faults (46 shorts on M6) and setup fell to -384.6 ps. It was stopped there.

f. d with M6 obstructed over each tile while the power grid is built, and the obstruction removed after it, so the
core's M6 straps stop at the tiles and each crossing of an M7 strap with a tile's M6 strap has one via. Routing ended
at +23.4 ps setup and +8.8 ps hold with no violation.

g. f with a port margin of 35 ps kept in the last repair at the clk ports, for the flat timing misses of f (see the
release record). A change to the constraints that left their values unchanged still moved the timed placement (+47.7
ps), and the route ended at -138.6 ps setup, -80.2 ps hold and 56 router violations. It was dropped.

Verdict
-------

Variant f stands. The hub places and routes at the die area goal at 5.07:1. The floorplan check reads 60.5%
(10,461 um2 of cells over 17,282 um2) and misses none of its 208 checks. The review's finding H1, a leaf of its own for
the hub, was built in c and left out again in d, because the tree builder did not balance the gated branches under one
leaf of 13,000 sinks.
