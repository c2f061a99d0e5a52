Top: frame memory quarter-turned, a routing trial
=================================================

Run ``top-09``: a trial outside the flow, at commit ``6441be7``, on whether the frame memory
``fakeram_256x64`` can stand quarter-turned in the south band (42.0 um wide, 16.72 um tall, pins
facing north), with every signal pin reached by the router and its supply stripes joined to the
grid. The trial's scripts and layouts are scratch and are not kept.

Trial
-----

The die is about 120 x 40 um (140 rows, core margin 1.08 um) with one memory on the south edge and
rows above and beside it behind a 2.16 um halo. The netlist is written by hand. Every signal pin of
the memory is wired to a flop in the rows: 74 flops in a shift chain drive ``addr_in``, ``wd_in``,
``we_in`` and ``ce_in``, a toggle flop drives ``clk`` and 64 flops capture ``rd_out``, whose outputs
fold through XOR gates into one port. The abstract has no ``w_mask_in``. The core grid is the top's
(M1 and M2 rails, M5 and M6 rail straps, the M7, M8 and M9 mesh, with the same widths, pitches and
connections), and one of three memory grids is added. Placement is at a density of 0.72, and the
router runs global and detailed routing on M2 to M7 with one seed.

Two orientations put the pins on the north edge: R270, with ``rd_out`` at the west end, and its
mirror MYR90, with ``rd_out`` at the east end. R90 and MXR90 put the pins on the die edge and were
not tried. The pin centres sit on M5 tracks across the edge and on M4 tracks along it. The memory
is lifted 1.52 um above the core (the top uses 0.54 um), so that the pin edge lies 1.0 um above the
nearest pair of the core's M6 straps.

The same trial with the memory upright (R0, placed by ``place_macro_on_tracks`` as in the top, on a
die 48 um tall) and the top's own memory grid is the control.

Result
------

Quarter-turned, no pin can be entered, whichever the grid. The router finds no access point for any
of the 139 pins, forces its wires in regardless, and stops after four rounds with all faults at the
pin row. The grid joins all 55 stripes of each net in all seven layouts.

=======================================  ===========  ==========  ===================
Memory and memory grid                   Pins with    Router      Stripes with a via,
                                         access       faults      VDD and VSS
=======================================  ===========  ==========  ===================
upright (R0), M5 straps as in the top    139 of 139   0           55 and 55 of 55
R270, core's M6 straps                   0 of 139     296         55 and 55 of 55
MYR90, core's M6 straps                  0 of 139     297         55 and 55 of 55
R270, M5 straps over the stripes         0 of 139     574         55 and 55 of 55
MYR90, M5 straps over the stripes        0 of 139     575         55 and 55 of 55
R270, own M6 straps                      0 of 139     296         55 and 55 of 55
MYR90, own M6 straps                     0 of 139     297         55 and 55 of 55
=======================================  ===========  ==========  ===================

The router's report for R270 on the core's M6 straps:

=====  =====  ========================  ====================================
Count  Layer  Rule                      Between
=====  =====  ========================  ====================================
139    M4     short                     each pin's wire and the memory
104    M4     metal spacing             pin wires and the supply stripes
35     M4     corner spacing            pin wires and the supply stripes
17     M4     end-of-line spacing       pin wires and the supply stripes
1      M4     end-of-line keep-out      a pin wire and the memory
=====  =====  ========================  ====================================

MYR90 gives the same short count, with 121, 18 and 18 in the three spacing rows. The M5 straps over
the stripes add 278 faults on M5 (104 metal spacing, 87 end-of-line spacing, 51 end-of-line keep-out
and 36 corner spacing), between the wires leaving the pins and the straps, which run to 48 nm from
the edge.

Cause
-----

The memory's M4 obstruction covers its whole outline, pins included. Upright, the router enters each
pin along M4 from outside the edge and stops its wire inside the pin. Quarter-turned, M4 runs along
the pin edge, so the only way in is a V4 via on the pin. Its M4 landing (46 by 24 nm) and the
minimum-area patch that the router adds make a shape 84 nm long along the edge on a pin 24 nm wide,
and it overlaps the obstruction on both sides. That is the short at every pin. The supply stripes
end 24 nm behind the pins, and M4 next to a shape wider than 25 nm needs 72 nm by the layer's
spacing table, which gives the spacing faults at the pins in line with or beside a stripe.

Moving the pins against the tracks does not help. Pin access without a grid was tried at 88 offsets
of the memory (0 to 45 nm across the edge, 0 to 42 nm along it), and no pin had an access point at
any of them. OpenROAD's pin access found none either and stopped at the first pin. This is the
failure recorded for the register file in ``tile-03`` (Tile: register file orientation and pin
access, section Quarter turn). The wider pitch of the frame memory's pins (0.288 um) does not change
it, because each fault lies between one pin and the obstruction or stripe behind it.

A copy of the abstract with the M4 obstruction and the stripes set back from the pin edge shows what
the memory would need. Set back 72 nm (48 nm behind the pins), no pin had access. Set back 96 nm
(72 nm behind the pins), all pins had access and all six quarter-turned layouts routed with no
fault, with a wire in each pin and no open in the wiring. The abstract describes the memory's
own layout and cannot be changed in the top, so this result only bounds the rule.

Supply grid
-----------

The grids below were built with the real abstract. ``check_power_grid`` found both nets connected
in every case, but it takes the memory's pin as one terminal, so the count of stripes with a via is
the check that matters.

The core's M6 straps
    The core's M6 rail straps run across the quarter-turned memory, while its M5 straps stop at the
    halo. A memory grid with one connection gives a stacked via (V4, an M5 pad, V5) at each crossing
    of a stripe and a strap: 165 vias for each net, 3 on each of the 55 stripes.

M5 straps laid over the stripes
    pdngen joins overlapping parallel shapes. Each M5 strap gets one via array along the whole
    stripe (286 cuts at a 58 nm pitch), 55 for each net. The strap width must come from the layer's
    width table, so 0.096 um is refused and 0.12 um is used. The offset is the strap centre measured from
    the memory origin, 0.048 um for R270 and 0.096 um with power first for MYR90. The straps reach
    to 48 nm from the pin edge.

Own M6 straps
    M6 straps of the memory grid replace the core's M6 straps over the memory. At a 2.7 um pitch
    they give 330 vias for each net, 6 on each stripe.

.. code-block:: tcl

   # core M6 straps
   define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.16 2.16 2.16 2.16}
   add_pdn_connect -grid memories -layers {M4 M6}

   # M5 straps over the stripes (R270; MYR90 takes -offset 0.096 -starts_with POWER)
   define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.16 2.16 2.16 2.16} -grid_over_pg_pins
   add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.264 -pitch 0.768 -offset 0.048 -starts_with GROUND
   add_pdn_connect -grid memories -layers {M4 M5}
   add_pdn_connect -grid memories -layers {M5 M6}

   # own M6 straps
   define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.16 2.16 2.16 2.16} -grid_over_pg_pins
   add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
   add_pdn_connect -grid memories -layers {M4 M6}
   add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}

A track counts as unusable where a minimum wire on it would come within the spacing of grid metal.
The memory is 261 M6 tracks tall when turned and 656 when upright.

=============================  =============  ============  ========================
Memory grid                    M6 tracks      M6 tracks     Grid via nearest the
                               under metal    unusable      pin edge (um)
=============================  =============  ============  ========================
upright, M5 straps (control)   69 of 656      101           pins on the side
core's M6 straps               28 of 261      39            1.00
M5 straps over the stripes     28 of 261      39            0.048
own M6 straps                  56 of 261      78            1.69
=============================  =============  ============  ========================

The core straps take no M6 track beyond their own and no M5 over the memory. The M5 straps over
the stripes leave M6 as it is but make 657 of the 875 M5 tracks over the memory unusable.

At the top's lift of 0.54 um the memory meets the strap pattern badly. The core's VDD strap then ends
39 nm below the pin edge and pdngen removes cuts at each of its 55 crossings there, while the VSS
strap at the lower edge overhangs the memory and gets no via at its 55 crossings. A turned memory
would need its lift chosen from the M6 strap pitch (5.4 um) so that the pin edge falls between two
strap pairs.

The top at the goal's outline
-----------------------------

The full top was also built to global route at that outline, with the memories quarter-turned in
two groups of four along the south edge (the pins' fault above aside), to see whether the thin
bands themselves can work. The core is 993.8 x 183.9 um (die 996.0 x 186.0 um, 185,284 um2): a
south band of 22.9 um (memories and keep-out 19.2 um, a strip of six rows) and a north band of
5.9 um. The tile's abstract leaves M6 open over the tiles for the top's east-west wires.

=========================  ==============  ==============  ==============
Figure                     ``top-08``      thin bands,     thin bands,
                                           centre 80 um    centre 200 um,
                                                           link pins 0.768
=========================  ==============  ==============  ==============
placed WNS (ps)            +37.4           -101.9          -109.6
clock tree WNS (ps)        +5.3            -9.8            -149.4
global route wire (um)     1,057,330       1,959,355       (stopped)
overflow, first routes     296,269         816,597         980,600
overflow, last             75              7,157           (stopped)
=========================  ==============  ==============  ==============

The south band's 8,600 um2 of cells (ring, configuration unit, feeder, frame store) spread along a
band 21 um tall: the ring settled at the west end and the configuration unit at the east end, so the
held set's one-cycle read (a max delay of 833 ps) ran to 924 ps (-114 ps) and the wire length
doubled. Global routing overflowed around the east memory group and under the link's result pins.
The second run was stopped in its global route, which had not come below 270,000 tracks after nine
rounds. Thin bands fail on the south band's own connectivity, apart from the memory pins.

Verdict
-------

The frame memory cannot be quarter-turned. Whatever the grid, no pin has a legal way in, because the
memory's M4 obstruction reaches the pin edge and its stripes end 24 nm behind the pins, where the
via access needs 72 nm of clear M4. The top's floorplan must keep the memories upright (N and FN, pins
facing the frame store between the groups) with the M5 memory straps it has. If a memory with 72 nm
of clear M4 behind its pins were ever used turned, the core's M6 straps with one M4 to M6 connection
would be the grid to use, with the pin edge placed at least 1 um from any M6 strap.

Not checked
-----------

Only one router seed was run, with no timing and no clock tree. The trial is far emptier than the
south band (17.6% of the rows are used). The pin-south orientations and the sign-off DRC were not
run. The set-back abstract is not a real memory.
