Integration notes
=================

``pv_engine`` is delivered as one hard block placed between the converter-solver cluster to the north and the host DMA
to the south. Its ports, protocols and registers are given in :doc:`interface`, and this page adds what the chip's
floorplan, clock tree, supply and test need. Both levels are signed off at the release bars; see `Open items`_ for
what remains.

Outline and pins
----------------

The die is 986.04 x 196.56 um (193,816 um2) and the core 983.88 x 194.40 um, 1.08 um inside it on each side. The block
is placed unturned (R0), with the link edge to the north. The eight tiles stand in one row, tile t at position t from
west to east, with a hub 113.4 um wide between tiles 3 and 4 that holds the top's logic and the eight frame memories,
and a strip of four rows along the north and south edges. :doc:`spec`, section Outline, derives these sizes.

Every signal pin is on M5, the kit's north-south layer, 0.192 um from its neighbours. Pins therefore lie on the north
and south edges only, and the block cannot be given a quarter turn.

====== ================================================= ================================================ ======
Edge   Pins                                              Place                                            Layer
====== ================================================= ================================================ ======
north  ``clk``                                           centre of the edge                               M5
north  ``rst_n``                                         0.384 um west of ``clk``                         M5
north  ``lk_in_*``, ``lk_out_data[95:0]``                west of ``clk``, in bit order, requests first    M5
north  ``lk_out_valid``, ``lk_out_ready``,               east of ``clk``, in bit order                    M5
       ``lk_out_data[383:96]``
south  ``fs_*`` (frame stream)                           middle of the edge                               M5
south  ``rg_*`` (ring, ``rg_clk`` included)              east of the frame stream                         M5
south  ``scan_en``, chains 128 to 143                    west of the frame stream                         M5
south  chains 16t to 16t+15                              under tile t, at its west end for tiles 0 to 3   M5
                                                         and at its east end for tiles 4 to 7
face   ``VDD``, ``VSS``                                  straps over the whole block                      M8, M9
====== ================================================= ================================================ ======

The hand-off's pin order (``pv_engine.pins.csv``, written by ``scripts/pin_order.py`` from the final DEF) gives each
signal pin with its direction, edge, offset along the edge, position and layer, clockwise from the north-west corner.
The north edge thus reads from west to east and the south edge from east to west.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps (1.6 um wide), which lie over an M7 mesh (0.544 um
straps every 10.08 um). The tiles join the mesh from their M6 supply pins through M7, and signals use M1 to M7 only. The
drop limit of 2.5% a rail is shared as 2.0% for the top's grid and 0.5% inside a tile.

The chip's bump map is not yet known, so the drop is computed on a bump model. VDD and VSS bumps each stand on a 50 um
pitch, the VSS grid shifted by half a pitch along the rows, and each bump is taken as the M9 strap segments of its net
under a 16 um pad, fed every 2 um along them. ``scripts/bump_sources.py`` writes these feed points from the floorplan
into ``signoff/pv_engine.bumps.toml`` (``make top-bumps``), which sign-off reads. The model is an assumption, to be
replaced by the chip's bump map before the drop figures are taken as final.

Power is taken at the typical corner over each workload's sustained block, from a simulation of the routed netlists
with both levels' extracted parasitics. Estimates rest on the memories' typical-only models (power) or on the limits'
memory power of 3 mW a frame memory and 2 mW a register file (drop).

===================================== ================= ============================= ==========
Figure                                Limit             Result                        Run
===================================== ================= ============================= ==========
static drop, top's grid               2.0%              1.10% (estimate)              ``top-19f``, passed again on ``top-21e``
static drop, inside a tile            0.5%              0.25% (estimate)              ``tile-11``
static drop, both levels together     2.5%              1.35% (estimate)              both
power, full load                                        435.8 mW (estimate)           ``top-21e``
power, two inputs                     40% of full load  127.1 mW, 29.2% (estimate)    ``top-21e``
power, idle, standard cells           15% of full load  18.9 of 376.1 mW, 5.0%        ``top-21e``
===================================== ================= ============================= ==========

Clocks
------

``clk`` and ``rg_clk`` are asynchronous. The block contains every synchronizer between them, so the chip needs no phase
relation.

======== ======== ======== ===================== ================= =========================
Clock    func     shift    Pin                   Driver assumed    Uncertainty, setup/hold
======== ======== ======== ===================== ================= =========================
clk      1.2 GHz  100 MHz  north edge, centre    BUFx4_ASAP7_75t_R 25 ps / 8 ps
rg_clk   100 MHz  100 MHz  south edge, ring pins BUFx2_ASAP7_75t_R 25 ps / 8 ps
======== ======== ======== ===================== ================= =========================

The root buffer of ``clk`` stands under its pin and drives a trunk down the hub to a split at its middle, from which
equal trunks feed an H-tree in each strip with a leaf at each tile's centre. The four leaves that serve the hub carry
a buffer more, so that the top's registers meet the tiles' registers on average. ``make flat-timing`` gives these
arrivals on the release layout (``top-21e``):

========================================== ==================================== ==================================
Arrival after the clock pin                SS                                   FF
========================================== ==================================== ==================================
``clk``, top's registers, mean             618.8 ps                             390.0 ps
``clk``, all registers, nearest the mean   616.9 ps (late 663.1, early 570.7)   393.2 ps (late 421.0, early 365.4)
``clk``, tile registers, behind the tile   273.9 to 274.3 ps                    168.0 to 168.6 ps
clock pin
``rg_clk``, every register, mean           217.4 ps                             128.2 ps
========================================== ==================================== ==================================

The hand-off constraints count the port budgets from the first of these, since the tiles are views there, and flat
timing from the second, which lies within 3.2 ps of it. The chip's tree should treat the ``clk`` pin as a sink with
the top's mean arrival as its insertion delay, so that the registers outside that talk to the block are clocked with
its port registers, which lie within 31.6 ps of that mean at SS on ``top-21e`` (against 5% of the period, 41.7 ps).
The ``rg_clk`` port registers lie within their limit of 500 ps of their mean.

Port budgets
------------

A budget is the time left to the chip outside the block, from the clock at the register outside to an input pin, or
from an output pin to the register outside. It counts from the block's mean clock arrival, not from the clock pin, and
hold is checked with no delay outside. The link, frame stream and ring budgets are limits of sign-off
(``signoff/pv_engine.limits.toml``), and those of ``rst_n``, scan and the shift mode are ``[[timing.port]]`` entries of
``signoff/pv_engine.toml``. The hand-off constraints apply them and find the reference register with the sign-off
command's SDC helper.

======================== ======================================= ====== ======= ======== ========
Interface                Ports                                   Edge   Clock   func     shift
======================== ======================================= ====== ======= ======== ========
link                     ``lk_*``, in and out                    north  clk     330 ps   330 ps
core reset               ``rst_n``                               north  clk     200 ps   200 ps
frame stream             ``fs_*``, in and out                    south  clk     375 ps   375 ps
register ring            ``rg_rst_n``, ``rg_in_*``, ``rg_out_*`` south  rg_clk  4.5 ns   4.5 ns
scan, chains 0 to 137    ``scan_in``, ``scan_out``               south  clk     200 ps   4.0 ns
scan, chains 138 to 143  ``scan_in``, ``scan_out``               south  rg_clk  200 ps   4.0 ns
======================== ======================================= ====== ======= ======== ========

``rst_n`` has less than the link because the pin masks ``lk_in_ready`` and ``lk_out_valid`` through gates in the cycle
in which it falls, and also reaches a register beside the south edge that masks ``fs_tready``. The register that drives
``rst_n`` outside must therefore sit within 200 ps of the pin. Inputs are timed with a BUFx4 driver (link, frame stream,
``rst_n``) or a BUFx2 driver (ring, scan), outputs with a load of 10 fF, and every transition within 200 ps.

Resets
------

Both resets are synchronous and active low, and each must be held for its minimum length with its clock running. At
power-up both are held low together and released in either order, since the core waits for the ring before it loads
the held set. With the ring out of reset, ``lk_in_ready`` first rises within 830 ``clk`` cycles after ``rst_n`` rises.

============= ============ ======================================================= ==================================
Reset alone   Minimum      Effect                                                  Ports while it acts
============= ============ ======================================================= ==================================
``rst_n``     32 ``clk``   core reset (link, Norton sum, frame store, feeder,      ``lk_in_ready``, ``lk_out_valid``
              cycles       tiles) with the ring untouched, then the held set       low from the first cycle,
                           reloaded and every input cold-started                   ``fs_tready`` from the second
                                                                                   until initialization ends
``rg_rst_n``  4 ``rg_clk`` ring node, write set and ``refused`` reset, held set    ``rg_out_valid`` low from the
              cycles       kept only if ``pending`` (status bit 0) is set when     first edge at which ``rg_rst_n`` is
                           the reset begins, core unchanged                        low (a word taken at the edge
                                                                                   before still leaves), words on
                                                                                   ``rg_in_*`` dropped
============= ============ ======================================================= ==================================

With both low, everything resets and the core loads a held set of zeros, which disables every input. No port accepts
a transfer while its reset acts, and a frame beat taken in the first cycle of ``rst_n`` is dropped with its frame. A
reset during a transfer is covered in :doc:`interface`, section Where requests meet.

Configuration
-------------

The host configures the block over the register ring (node 3). The write set and the held set live on ``rg_clk``, and
the core on ``clk`` only reads the held set, which stands still while it does. The sequence is:

==== ==================== ==========================================================================================
Step Ring                 Block
==== ==================== ==========================================================================================
1    write packets        each register of the write set takes its value, which a read returns
2    commit packet        if accepted, the write set is copied into the held set in one ``rg_clk`` cycle, the low data
                          word comes back as 1 and ``pending`` (status bit 0) is set
3                         the core reads the held set. If idle (no request in the last 1,024 ``clk`` cycles), it
                          applies every input at once while ``lk_in_ready`` is low, at most 760 cycles. Otherwise
                          input u switches in the gap of step n+u+1 and uses its new configuration from step n+u+2
4    read status (0x200)  the core acknowledges after the last input, and ``pending`` clears once the handshake has
                          come to rest, a few ``rg_clk`` cycles later
==== ==================== ==========================================================================================

A commit that arrives while ``pending`` is set, or before the core is ready (status bit 4), is refused. Its low data
word comes back as 0, ``refused`` (status bit 1) is set and the held set is unchanged, so the host must wait for
``ready`` after a reset and for ``pending`` to clear before the next commit. ``pending`` is also set while the core
initializes. A commit sent right behind a status read that shows ``pending`` clear and ``ready`` set is accepted. An
input whose enable or string types change is cold-started. The registers and packets are in :doc:`interface`, section
Register ring, and the handshake between the clocks in :doc:`config_units`.

Modes and scan
--------------

Two modes are constrained. In ``func``, ``scan_en`` is held low and the functional constraints take it as constant. In
``shift`` both clocks run at 100 MHz and ``scan_en`` is high, so every flop takes its scan input and every clock gate
is open.

Scan uses the kit's mux-scan flops in 144 chains of at most about 1,000 flops. Chains 16t to 16t+15 run through tile t,
chains 128 to 137 through the top's ``clk`` registers and 138 to 143 through its ``rg_clk`` registers, so no chain mixes
the clocks, and none ends on the first stage of a synchronizer. ``scan_en`` is also the test enable of the clock gates.

Hand-off views
--------------

``make`` builds every view from the committed sources into ``build/pv_engine/handoff``, and none of them is committed.

=============== =============================================== ================
View            File                                            Make target
=============== =============================================== ================
GDS             ``pv_engine.gds``                               ``top-handoff``
abstract        ``pv_engine.lef``                               ``top-handoff``
Liberty         ``pv_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``  ``top-handoff``
netlist         ``pv_engine.v``                                 ``top-handoff``
parasitics      ``pv_engine.spef``                              ``top-handoff``
constraints     ``pv_engine.func.sdc``, ``pv_engine.shift.sdc`` ``top-handoff``
pin order       ``pv_engine.pins.csv``                          ``top-handoff``
tile GDS        ``build/pv_tile/6_final.gds``                   ``tile-final``
tile views      ``build/pv_tile/views/pv_tile.lef``, and        ``tile-views``
                ``pv_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
=============== =============================================== ================

The GDS holds the tiles' layout and the kit's cells. The frame memories and the tiles' register files have an abstract
only, so their cells are empty and the chip must merge the memories' layout into them. Each Liberty view is written in a
session with one corner loaded, from constraints without driving cells, so its clock-to-output is that corner's own.
``make handoff-check`` reads the LEF and the GDS back together and compares one path from a port to a register in each
Liberty view with the block's own timing at that corner.


The Liberty arcs count from the ``clk`` pin, with the block's clock tree folded in, while the hand-off constraints count
the port budgets from the mean register arrival. Chip timing must therefore use the arcs of the view and apply its own
budgets at the pins, and must not apply the block's constraints to the view unchanged. On ``lk_in_data[0]`` at SS the
view gives a setup constraint of -262.6 ps against the pin's clock, which leaves 743.1 ps of the cycle outside the
block, against 81.6 ps of slack over the 330 ps budget of the block's own constraints (``top-21e``).

Open items
----------

The sign-off pending list holds no item. In one ``make signoff`` from a clean checkout, the tile's sign-off and then
the top's, each at the release bars, gave SIGNOFF PASS (``tile-12``, ``top-23``). Every survivor of both mutant
checks has a kept proof or test (``make mutant-proofs``). Two of the top's are proved equivalent on a slice of the engine
that keeps its own wiring: ``step_active_q`` held at 1 in tile 2's run condition (the configuration writes a tile's
enable and its input's active flag from one bit in the same switch, so no step reaches an enabled tile with its input
inactive), and bit 70 of the link's request register held at 1 on its hold input (the broadcast reads the register only
in the cycle after it loads). The slices repeat the engine's wiring of those units, so a change of that wiring must be
carried into them by hand.
