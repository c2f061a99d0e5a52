Top: clock tree and first global routes of the banded floorplan
================================================================

Runs ``top-03`` and ``top-04``: the first floorplan with upright memories taken through clock tree
and global route, on the RTL of the worktree between ``top-01`` and ``f7253c4``, with the configuration,
band and feeder buses already narrowed.

Floorplan
---------

Upright, a memory is 42.0 um high, so the south band must be about 46 um high where the memories
stand. Over the whole row that is four times the area that the top's cells need at 62%, and the
cells would spread along a millimetre of band. Each band is therefore full width only in a strip of
rows beside the tiles, for the band registers, the port buffers and the clock tree. The rest of the
band is a centre block, and the corners outside it are blocked, rows included, so that no cell or
tap lands there:

* North: the centre is as wide as the link's 580 pins at 0.384 um plus 10 um on each side
  (242.7 um), and as high as the link and the Norton sum need at 62%.
* South: the centre is as high as the memories, and as wide as the utilization target leaves. Four
  memories stand mirrored (MY) at its west end and four upright (R0) at its east end, so that every
  pin edge faces the frame store and the feeder between them. The inner ends of their pins sit on
  M4 tracks, as in the tile, and they get M5 straps of their own over their M4 stripes.

The cells of each unit are counted from the netlist with flops at the size of their scan twin, and
the unnamed logic is counted with the unit whose cells it drives.

Clock tree
----------

In ``top-01`` each memory's clock pin was taken off the tree and driven again after it, behind a
buffer on its clock gate. The memories came out 50 to 190 ps after the registers at the slow corner
(632 to 768 ps against a mean of 580 ps), which gave the hold miss of -74.5 ps at their inputs. Its
skew report read 387 ps only because it compares the registers with the tiles' pins and leaves out
the tiles' own insertion delay: the tiles' pins were at 278 ps and their timing view adds 256 to
273 ps.

The tree was changed in three ways:

* The channel between tiles 3 and 4 is 8.64 um, which leaves rows between the keep-outs. A trunk
  from the root runs down it to the south band, whose registers and memories all hang on that one
  branch instead of the ends of four tile leaves.
* Trunk wires longer than 130 um get repeaters at even steps, since the first level of the H-tree
  had reached 229 ps of slew against the limit of 200 ps.
* The memories stay on the tree while it is built, and the tree builder balances them with the
  registers: 498 to 516 ps against a register mean of 510 ps.

``top-04`` narrowed the strips from 8 to 4 rows, kept a 4.32 um channel under each memory group free
of cells, and raised the north centre to at least 10.8 um.

Result
------

========================  ==========  ==========
Figure                    top-03      top-04
========================  ==========  ==========
die (um)                  996.0 x     996.0 x
                          215.2       221.9
utilization               62.0%       within 62 +- 3
placed WNS (ps)           +29.2       +23.0
clock tree WNS (ps)       -9.7        -14.9
clock tree hold (ps)      +6.9        +6.4
global route WNS (ps)     stopped     -169.3
global route hold (ps)                +5.0
overflow (tracks)         40035       4373
========================  ==========  ==========

In ``top-03`` the overflow sat on M6 (21,108 tracks), M2 and M4, beside the inner memory of the west
group and in the north centre:

.. code-block:: text

   [WARNING GRT-1285] 1470 nets must cross the edge of the area from (0.0, 0.0) to (384.8, 215.2) um, but at these
   settings the router counts 1037 tracks across it
   Total         11438441       1852302           16.19%            15 / 11 / 40035

Over a memory only M6 runs along the band, and the read data of the outer memories, the buses to
tiles 0 to 3 and the ring's cells spread into the gaps all had to pass the inner one. In ``top-04``
the rest of the overflow stayed at the same place. The repair after global route made setup worse
(-82.1 ps before it, -169.3 ps after), because the address and write data to the west memories took
detours of up to 270 ps a stage.

The RTL changed again before the next run, so the study that followed used one fixed netlist.
