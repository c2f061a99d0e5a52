Tile: port buffers and utilization
==================================

Run ``tile-06``: the tile of ``tile-05`` with a buffer on every port and the core sized for 68%.

Cause
-----

The sign-off run on ``tile-05`` failed one electrical item: ``cfg_valid`` and ``op_valid`` meet
logic gates straight from their pins, where every other input reaches a port register. The placed
utilization of ``tile-02`` was 66.9%, because the die estimate counts a full halo around each
register file, while the keep-outs in the corners cover two sides and the lift.

Fix
---

The placement stage now puts a ``BUFx2`` on every port after timed placement
(``buffer_ports``), ahead of design repair. The growth factor in the floorplan settings went from
1.04 to 1.02, which brings the placed cells to 68.2% of the core outside the keep-outs.

Result
------

Sign-off figures (slack, electrical, clocks, placement, macros, grid, routing, power, ir):

=============================  =========  =========
Figure                         tile-05    tile-06
=============================  =========  =========
setup slack, func SS (ps)      +14.3      +16.8
hold slack, FF (ps)            +6.8       +6.0
clock skew (ps)                22.6       19.6
port skew (ps)                 13.6       10.2
clock latency, SS (ps)         261        261
die (um)                       120.9 x    119.8 x
                               156.3      155.0
cell area (um2)                12288      12365
ports without a buffer         2          0
power, workload (mW)           not run    34.9
IR drop                        not run    0.33%
=============================  =========  =========

The power figure (13.2 mW of it in the clock network, 8.3 mW in the register files) comes from the
top's full-load workload on tile 0, and the register files count with the figure of the
specification, so power and IR drop are estimates. Antennas, DRC, LVS, equivalence, gate-level
simulation and the crossings were not run here. The synthesis, floorplan and placement of the tile
take under a minute, and the stages to routing and the views about two more.
