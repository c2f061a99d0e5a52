Integration notes
=================

``pv_engine`` is delivered as one hard block placed between the converter-solver cluster to the north and the host DMA
to the south. This page lists what chip integration needs beyond :doc:`interface`.

Hand-off views
--------------

``make`` builds every view from the committed sources and the installed tools. None of them is committed.

=================== ================================================ ===========================================
View                File                                             Make target
=================== ================================================ ===========================================
GDS                 ``build/pv_engine/handoff/pv_engine.gds``        ``top-handoff``
abstract            ``build/pv_engine/handoff/pv_engine.lef``        ``top-handoff``
Liberty             ``build/pv_engine/handoff/pv_engine_{SS,TT,FF}`` ``top-handoff``
                    ``.lib``
netlist             ``build/pv_engine/handoff/pv_engine.v``          ``top-handoff``
parasitics          ``build/pv_engine/handoff/pv_engine.spef``       ``top-handoff``
constraints         ``build/pv_engine/handoff/pv_engine.{func,       ``top-handoff``
                    shift}.sdc``
pin order           ``build/pv_engine/handoff/pv_engine.pins.csv``   ``top-handoff``
tile GDS            ``build/pv_tile/6_final.gds``                    ``tile-final``
tile abstract       ``build/pv_tile/views/pv_tile.lef``              ``tile-views``
tile Liberty        ``build/pv_tile/views/pv_tile_{SS,TT,FF}.lib``   ``tile-views``
=================== ================================================ ===========================================

Each Liberty view, at both levels, is written in a session with one corner loaded, from an SDC without driving cells,
so its clock-to-output is that corner's own. The pin order lists every signal pin with its edge, its offset along the
edge (clockwise from the north-west corner), its place and layer. The constraints source the sign-off command's SDC
helper for the mean clock arrival that the port budgets count from. The frame memories' and register files' power
rests on their typical-only models, so every power figure that includes them is an estimate.

Clocks and resets
-----------------

``clk`` (1.2 GHz) enters at the centre of the north edge and ``rg_clk`` (100 MHz) at the south edge. The two are
asynchronous, and the block contains every synchronizer it needs. ``rst_n`` and ``rg_rst_n`` are synchronous to their own
clocks and must be held low for at least 32 ``clk`` and 4 ``rg_clk`` cycles. ``rst_n`` also masks ``lk_in_ready`` and
``lk_out_valid`` combinationally, so that the link shows no handshake in the first cycle of a reset. Its input budget is
therefore tighter than the link's (200 ps). ``fs_tready`` on the south edge is masked from a register of the pin and
falls one cycle later.

Modes
-----

Two modes are constrained: ``func`` (both clocks at speed, ``scan_en`` held low) and ``shift`` (both clocks at 100 MHz,
``scan_en`` high). Scan uses the kit's mux-scan flops, with 144 chains of at most about 1,000 flops each, and the kit's
clock gates take ``scan_en`` as their test enable. Chains of the two clocks are kept apart.

Power
-----

The supply is fed from bumps over the top's M9 straps. The block assumes VDD and VSS bumps each on a 50 um pitch, the VSS
array offset by half a pitch, and models each bump as the M9 strap segments under a 16 um pad
(``signoff/pv_engine.bumps.toml``, written by ``scripts/bump_sources.py``). This is an assumption to be replaced by the
chip's bump map. Static IR drop is shared out as 2.0% in the top's grid and 0.5% inside a tile. The power and drop
figures of memories rest on the limits' assumption of 3 mW per frame memory and 2 mW per register file, and on the
register file's typical-only Liberty, so they are estimates.

Placement
---------

The block is about 5:1. The eight tiles stand in a row, tile t at position t from west to east, with the link pins in
the middle of the north edge and the frame-stream, ring and scan pins on the south edge. Routing uses M1 to M7 for
signals, M8 and M9 for the supply mesh; the tiles use M1 to M5 and offer their supply on M6.
