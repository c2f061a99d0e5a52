Tile: first synthesis and floorplan
===================================

Runs ``tile-01`` and ``tile-02``: the tile RTL at full size (two lanes) through synthesis, floorplan
and placement with scan.

Synthesis
---------

Synthesis at the slow corner with LVT, RVT and SLVT cells, registers kept as written and clock
gates inferred:

================  =========
Figure            tile-01
================  =========
cells             67113
flops             16079
clock gates       2709
area (um2)        10724.2
================  =========

The area includes the two register files (561.8 um2). The synthesis estimate of the layout met the
833 ps clock with 1 ps to spare. Its plain path report, with ideal clocks, wires by fan-out and no
repair, reads -230 ps on ``u_string_unit.u_add_num``, and placement met these paths. The log lines
are kept in the tools' log excerpts.

Die
---

The core is sized from the netlist with every flop counted at the size of ``SDFHx1``, a growth
factor for buffers, tree and repair, and the register files with their halos:

.. code-block:: text

   core for 11345 um2 of cells and 962 um2 of macros with halos

The first placement came out at 66.9% (cells and taps over the core less the two keep-outs),
because the estimate counts a halo on all four sides of each file while the keep-outs in the
corners cover two. The growth factor was set to 1.02 to make up for it, which gives a core of
117.6 x 152.8 um (die 119.8 x 155.0 um) and 68.2% after placement.

Placement
---------

================  =========  =========
Figure            tile-02    tile-06
================  =========  =========
WNS (ps)          +20.1      +22.1
TNS (ps)          0          0
hold (ps, ideal)  -11.1      -5.4
cell area (um2)   11726.2    11741.4
utilization       66.9%      68.2%
================  =========  =========

Sixteen scan chains (the width of ``scan_in``) of 1004 to 1005 flops were stitched after the first
placement. ``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing.

The tightest placed paths stay within the string unit and the lanes' multipliers:

.. code-block:: text

   u_string_unit.u_tree_v.operand_a[20]   -> u_string_unit.u_tree_v.u_add.s1_smaller[0]         +22.1
   u_string_unit.g_lane[0].u_sum_v.pad[3] -> u_string_unit.g_lane[0].u_sum_v.u_add_sum.s1_smaller[8] +22.7
   u_string_unit.current_next[16]         -> u_string_unit.u_add_change.s1_smaller[0]          +23.0
   g_lane[1].u_lane.u_add_vj.y[10]        -> g_lane[1].u_lane.u_mul_t4.s1_high[23]             +23.7

Without placement guidance, lane 0 settles in the south-west half and lane 1 in the north-east, with
the string unit in the north-west and the sequencer beside the operating-point file. No region was
set, since timing and routing closed without one.

Not checked here: the SLVT and clock-gating shares (8.8% SLVT cells were counted by hand from the
DEF), and equivalence of the placed netlist.
