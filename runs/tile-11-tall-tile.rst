Tile: 1.80 times as tall as it is wide
======================================

Run ``tile-11``: the tile laid out again at a height of 1.80 times its width, for the hub outline of attempt B (run
``top-19``), in which eight tiles side by side and one tile's height set a block of about 5:1. Synthesis is that of
release 1.0, and every other setting of the tile's flow is unchanged except the clearance of the register files from
the M5 straps and the abstract's open M6.

Outline
-------

The floorplan script derives a core of 99.9 x 179.9 um from 11,345 um2 of cells grown by 1.02 at 68%, with the two
register files and their keep-outs. The die is 102.114 x 181.98 um (18,583 um2, under the goal of 18,600 um2). The
floorplan check reads 67.7% (11,634 um2 of cells over 17,190 um2) and misses none of its 35 checks.

The first layout at this width placed the operating-point register file with its pin edge 0.53 um west of a pair of
the tile's M5 straps, which run over the file. The router found no way up from the pins beside the pair and left 583
violations (131 metal spacing and 78 shorts on M4, 100 cut spacing on V4), all at x = 92.6 um. Each register file is
now moved a track at a time until its pin edge is 1.0 um from the nearest strap pair; the operating-point file moved
0.48 um west, and detailed routing ended with no violation.

Results
-------

==================== ============ ============ ============
Stage                WNS (ps)     Hold (ps)    Cell area
                                               (um2)
==================== ============ ============ ============
placed               +20.9        -6.4         11,634
clock tree           +14.1        +6.0         12,144
global route         +10.1        +6.0         12,348
routed, final        +13.3        +5.5         12,348
==================== ============ ============ ============

Release 1.0's tile (119.8 x 155.0 um) ended at +13.6 ps setup and +5.1 ps hold in sign-off. The taller tile's
figures are the flow's own. A second build at six threads gave +10.9 ps at global route and the same final slack.

The abstract leaves M6 open between the supply straps: the LEF's obstruction covers M1 to M5 only, and the straps
stand in it as the supply pins' shapes. The views script refuses to open a layer that carries signal wires.
