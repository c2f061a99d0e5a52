Top: hub outline with the tile at its first proportions (attempt A)
===================================================================

Runs ``top-18`` a, b and c, judged at placement and global route. The tile is the signed-off tile of release 1.0
(119.8 x 155.0 um), whose abstract now leaves M6 open between its supply straps. The top's logic and the eight frame
memories stand in a hub between tiles 3 and 4 that spans the core's height, and a strip of four rows runs the full
width along the north and south edges. A memory column of this tile row holds only three memories, so the hub has two
columns of three at its sides and a third column of two at its centre.

Outline
-------

The floorplan script sizes the hub for 62% by the specification's measure: core 1,112.40 x 159.30 um, hub 136.94 um
wide, die 1,114.56 x 161.46 um (179,957 um2, 3.3% under the goal of 186,100 um2) and 6.9:1. The floorplan check reads
60.6% (10,454 um2 of cells over 17,262 um2). The two memories of the centre column face west but stand just west of the
core's middle after the strap clearance, so the check's rule that pins face the middle reports them.

Results
-------

================================ ============== ==================== ===========================
Figure                           a: as placed   b: band registers    c: b with the clock and
                                                beside their pairs   gate changes of ``top-19``
================================ ============== ==================== ===========================
placed WNS (ps)                  +36.2          -68.7                +37.5
clock tree WNS (ps)              +6.5           +11.0                +11.4
global route before repair (ps)  -201.2         -190.6               -152.4
global route WNS / hold (ps)     -126.4 / -48.3 -500.3 / -30.6       -17.1 / +6.9
overflow (tracks)                1,921          210                  344
================================ ============== ==================== ===========================

In a the link's 386 result pins, 0.384 um apart, ran 90 um past the hub over tile 4, and global routing overflowed in
the north strip there (128% at 627, 161 um). The placer left the far pair's band registers beside the hub, so their
last hop crossed 450 um to tiles 6 and 7 (-126.4 ps), behind a clock gate whose registers spread over all four pairs
and clocked them 815 ps after the root.

b halved the pin pitch and placed the band registers beside their pairs. The overflow fell to 210 tracks, but the
band stage's gates still served all four pairs, and the far pair's registers were clocked 473 ps after tile 7's clock
pin (-500.3 ps).

c took the clock of ``top-19`` c: a split at the hub's middle, gates inferred by synthesis given a twin for each
region, and the link's pins in two halves. Global routing then ended at -17.1 ps with 344 tracks of overflow at the
north edge over the hub's west column.

Verdict
-------

The hub places and routes globally with this tile, but the block is 6.9:1 against the requirement's slot of about
5:1, and the hub is 18 um wider than with the taller tile. Attempt B (run ``top-19``) closes at 5.07:1 and is the
release's. Attempt A was not routed in detail and not signed off.
