Top: upright memories in full-width bands
=========================================

Runs ``top-10`` (variants c, c2 and c4), at the RTL of ``41001b5``, judged at placement, global route and, for c2,
detailed route. They test the smallest outline whose memory pins the router can reach, after ``top-09`` showed that a
quarter-turned frame memory has no pin access.

Outline
-------

The frame memories stand upright in two groups of four either side of a centre 120 um wide, with their pin edges facing
it. The south band is as tall as the memories need (0.54 um lift, 42.0 um, keep-out 2.16 um, a strip of four rows and
the tile row's keep-out: 48.06 um), the north band has 32 rows (10.80 um), and both are full width with no blocked
corners. The core is 993.82 x 213.84 um and the die 996.0 x 216.0 um (215,132 um2), 10% below ``top-08`` and 16% above
the goal. By the floorplan check's measure the top is at 23.0% (10,692 um2 of cells over 46,406 um2). The link's pins
stand 0.768 um apart, and the tile's abstract leaves M6 open between its supply straps, so that the top's east-west
wires can cross the tiles.

Results
-------

=====================  ==========  ==============  ================  ================
Figure                 ``top-08``  c               c2: south H-tree  c4: c2 with soft
                                                   of four leaves    blockages
=====================  ==========  ==============  ================  ================
placed WNS (ps)        +37.4       +37.8           +37.8             +6.5
clock tree WNS (ps)    +5.3        +12.8           +30.8             -25.1
global route WNS (ps)  +15.9       -4.5            -90.0             -903.6 (before
                                                                     repair, stopped)
overflow (tracks)      75          594             560               3,017
routed WNS (ps)        +22.9                       -146.3
=====================  ==========  ==============  ================  ================

In c the worst path after global routing (-4.5 ps) ran between two registers of the configuration unit whose clocks
differed by 140 ps: the south band hung on one leaf at its centre, and the tree below it reached registers spread over
the whole band. c2 gave the south band its own H-tree. Its clock tree met timing with 30.8 ps to spare, but after routing
the configuration unit's path from ``loading`` to ``held_address`` took 900 ps through eight repeaters (-146.3 ps):
with the band open along its length, the unit spread over 275 um between the ring at the west and the feeder at the
east. In c4 soft blockages held the south band's logic to a centre 510 um wide. The placement met timing, but the global
route overflowed by 3,017 tracks at the west edge of that centre, and the repair on it started from -903.6 ps of setup
and -497.2 ps of hold, so the run was stopped.

A variant with the corners blocked outright, as in ``top-08`` but at this band height, was also started. With M6 open
over the tiles, the repair on the global routes inserted 49,962 buffers in 33,772 nets and found no room for more (the
rows under the blocked corners are gone), from a setup of -10 ns, and it was stopped.

Verdict
-------

None of these closes at this outline: held open, the south band's units spread and miss timing; held together, they
overflow. The outline of ``top-08`` stands. The open M6 over the tiles is not kept, since it was tried only with these
outlines.

Not checked
-----------

No variant was signed off, and only c2 was routed in detail. The effect of the open M6 on the outline of ``top-08`` was
not measured.
