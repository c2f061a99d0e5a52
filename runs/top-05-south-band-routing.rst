Top: routing room in the south band
===================================

Run ``top-05``: floorplan variants of ``top-04`` on one netlist (the RTL of ``f7253c4``,
which is also the netlist of ``top-06``), each taken through placement, clock tree and global route.
Each variant was chosen from the congestion map of the one before.

Cause
-----

After the clock tree the south centre held its logic at about 78% of its area, against 62% at
placement: the tree, the hold buffers of the scan chains and the repairs add about 11% to the cells.
Beside the memories only M6 runs along the band, and M6 is the sparsest horizontal layer (its
tracks are 0.064 um apart and its straps take 12% of them). The overflow was horizontal and sat at
the inner memory of the west group, where the read data of three memories, the buses to tiles 0 to
3 and the ring's two register sets meet. The ring cannot move away: its read multiplexer is on a
single ``clk`` cycle from ``u_cfg.held_address`` back to ``u_cfg.write_data``, and with the ring in
a block of its own west of the memories that path missed by 2,097 ps at placement.

Variants
--------

Overflow counts the tracks over the 25% that the router keeps back for detailed routing. From the
south centre of 56 um on, no gcell edge was short of real tracks, except where noted.

=======  ==========================================  ======  =======  ======  ========
Variant  Change from the one above                   placed  global   hold    overflow
                                                     WNS     WNS      (ps)
=======  ==========================================  ======  =======  ======  ========
a        floorplan of ``top-04``                     +31.5   -126.4   -3.2    6547
b        8.64 um channel under the memories          +14.1   -350.8   -35.3   8895
c        a, gaps between memories down to the        +19.6   -249.0   -95.2   3441
         keep-outs (4.32 um)
d        c, south centre at least 56 um high         +28.8   +9.7     +7.8    283
e        south centre at least 64 um                 +14.5   -3.8     +6.9    120
f        68 um                                       +19.8   -15.7    +4.9    196
g        72 um                                       +20.4   -192.7   +4.7    365
h        e, memories at the bottom with an 8.64 um   +17.3   -1.7     +7.1    338
         channel kept free above them
i        h, channel above 17 um                      +23.8   -1.0     +7.4    676
j        h, placement density 0.68                   +23.1   -233.9   -44.9   149
k        h, centre channel rows only 21.6 um at      +31.4   +6.3     +8.5    207
         mid-height
l        k, north centre at least 12.96 um           -73.5   -55.6    +5.5    26
m        l, centre channel rows in three 5.4 um      +18.6   +7.3     +6.0    124
         windows
n        m, four 4.32 um windows                     -32.0   -433.0   -6.0    31
o        m, growth factor 1.10 (63.9% placed)        +10.8   stopped          2056
=======  ==========================================  ======  =======  ======  ========

The taller south centre was the change that counted: from 56 um on the overflow fell from
thousands of tracks to a few hundred. The same logic then stands 316 to 361 um wide instead of
417 um, and more of its wiring runs across the band, on M5 and M7, which were 7% and 2% used.
Beyond 64 um nothing more was gained.

The centre channel drew logic up between the tiles once it had rows all the way. At a placement
density of 0.65 the placer filled it and the global route stopped:

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (493.1, 69.0) to (502.7, 222.9) um: 698 nets must
   cross its edge, and at these settings the router counts 750 tracks across it.

Short windows of rows keep room for the repeaters of the clock trunk and of the reset and link wires
and nothing more. With one window the repeaters of ``rst_n`` to ``fs_tready`` stood 80 um apart and
that path missed by 55.6 ps (variant l); with three it met (variant m).

Lower placement densities (0.64 to 0.68) spread the link along the north centre and the feeder
into the channel, and did not help. With the growth factor at 1.10, which aims the rows at 62% for
the cells that variant m placed, the tighter floorplan placed 3% more cells (63.9%), and the north
centre overflowed by 2,056 tracks with 8 gcell edges short (variant o).

Neighbouring variants moved the placed WNS by up to 100 ps and the global-route WNS by several
hundred, mostly through detours of the long buses to tiles 0 and 7 where the route was crowded. A
variant was kept only where the overflow and the timing both held. Variant l is the floorplan
placed in ``top-02``, and variant m is ``top-06``.
