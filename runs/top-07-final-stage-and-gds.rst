Top: final stage, GDS and setup closed
======================================

Run ``top-07``: the top from synthesis to GDS on the RTL of ``41001b5``, with the floorplan of
``top-06``. It follows a clean build of ``4914692``, whose routed top missed setup by 5.6 ps and whose
final stage stopped on fill.

Final stage
-----------

Fill stopped with DPL-0050 (no filler for an LVT row segment), because the top listed only the RVT
fillers, and the supply pins of the swapped scan flops and of the later buffers, which only the
final stage joins, stayed off the grid (30,122 pins). The top now fills with the fillers of all three
threshold voltages, as the tile does. The GDS merge then lost the tile's drawing: KLayout reads a
relative LEF or GDS path from the DEF's folder, so the merge now passes absolute paths.

Setup
-----

The routed misses of ``top-06`` were the request register's 32 clock gates, enabled by ``lk_in_valid``
behind its 330 ps input budget. The register now loads in every cycle in which the registered ready
is high, so its gates are enabled from a register, and its value is read only in the cycle after
the accepting edge (bench runs all pass).

With that change alone, the top came out far worse than ``top-06``:

.. code-block:: text

   3_place:     wns_ps   0.3
   4_cts:       wns_ps -81.0    rst_n -> fs_tready
   5_1_groute:  wns_ps -129.0
   5_route:     wns_ps -114.1   rst_n -> fs_tready
                        -64.4   u_feeder.u_temp_recip.s3_y0[3] -> s4_correction[21]
                        -58.2   u_cfg.sweep_wait[0] -> u_cfg.refresh_types[2]

Two causes were found. ``rst_n`` to ``fs_tready`` crosses the die from the north pin to the south
port in one cycle beside the 200 ps and 375 ps port budgets, and the early and late arrivals at the
budgets' reference registers take another 70 ps. The frame store now masks ``fs_tready`` from a
register of the pin, so the path is gone, and the interface notes give the new first cycle of reset.
The feeder's and the Norton sum's paths carry about 740 ps of logic, much of it in full adders, and
the repairs after the clock tree could not recover them at a zero margin. The stages now repair
setup with 20, 15 and 10 ps to spare at placement, clock tree and global route, the route stage
repairs setup as well as hold on the extracted wires, and the top is synthesized at high effort,
which cut the estimate's worst slack from -234 to -118 ps for the same area.

A north centre of 17.28 um in place of 12.96 um, meant to ease the overflow below, placed at -245 ps
and was dropped.

Result
------

=============================  ==========  ==========  ==========  ==========
Figure                         placed      clock tree  global      detailed
                                                       route       route
=============================  ==========  ==========  ==========  ==========
setup WNS, SS (ps)             +37.4       +10.7       -68.3       +5.8
setup TNS (ps)                 0           0           -2305.8     0
hold, FF (ps)                  -6.1        +6.0        -16.1       +7.6
cell area (um2)                10491       11825       12445       12589
overflow (tracks)                                      1104
router violations                                                  0
=============================  ==========  ==========  ==========  ==========

The global route closed with overflow, all of it in the north centre under the link pins:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1104 tracks on 757 gcell edges, 564 edges short of tracks.

The detailed route ran from it and ended with no violation, and the setup and hold repair on the
extracted wires brought the top to +5.8 ps and +7.6 ps. The flow gate passes on the final stage, the
final netlist is proved equal to the RTL in 15 s (tiles and memories compared at their pins), all
144 scan chains shift on the final netlists (18 s), and the four-state reset check passes on them.
The floorplan check finds no miss in 208, with a utilization of 60.7% (10,491 um2 of cells over
17,279 um2), channels of 4.31 to 8.63 um, an SLVT share of 4.7% and 98.4% of the flops behind clock
gates.

Not checked here: slack at the fast corner and in shift mode, DRC, LVS and power, which the whole
sign-off run gives. The overflow of the global route is open: the route that followed is clean, but
a later change can tip it.
