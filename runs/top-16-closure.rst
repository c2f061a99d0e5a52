Top: closure on the outline of top-08
=====================================

Runs ``top-11`` to ``top-16``, at the RTL of ``41001b5``, on the outline of ``top-08`` (996.0 x 239.8 um), after the
three outlines for the die area goal had failed (``top-09``, ``top-10``). ``top-08``'s whole sign-off had failed on the
slew of about ten nets across the tile row and on the clock at three port registers and nine clock pins, with setup at
+13.0 ps where the flow had read +22.9 ps.

Extraction
----------

The router's extractor spreads a long wire's coupling along it; sign-off's lumps it at the far end, which reads the long
band nets slower (record ``top-08-parasitics-correlation``). The top's routed stages are now extracted by the open
extractor with the kit's via resistances, which gives sign-off's SPEF, and the post-route repair no longer slows every
wire by 12%. On ``top-08``'s layout to the global route (``top-12``) the repair on true parasitics left one path:

.. code-block:: text

   -18.2  u_feeder.u_op_band.g_pair[1].band_data[58] -> u_tile2/op_data[58]   (15 buffers, from the north band)

and sign-off read the same -18.17 ps. A repair that trades more area for slack changed nothing (it stopped where 1% of
the period cost 14% of area). The flow and sign-off now agree to the picosecond, so margins can be set from the flow.

Margins and placement
---------------------

The repair on global routes kept 10 ps while those routes read the long band nets up to 18 ps fast. At 25 ps
(``top-15``) the global route ended at +28.0 ps and the route at +25.3 ps, but the slew of the nets across the tile row
stayed over the limit: the twelve worst nets ran 164 um down the centre channel without a repeater, because the placer
had filled the channel's three windows with feeder registers. Soft blockages over the windows keep the placer out and
leave them to repair buffers (``top-16``). With them, the feeder's registers also left the channel, which took away the
long gated clock nets behind its clock gates there, and the flow finds no slew miss.

Two attempts to hold the band registers in the strips beside their tile pairs were dropped: placement regions were not
honoured (``top-13``, -607 ps placed), and moving the registers after global placement made the router detour around the
crowded strip (``top-14``, -447 ps at global route).

Results
-------

Sign-off, ``--only clocks,electrical,slack`` on each layout:

=============================  ==============  ==============  ==============
Item                           ``top-08``      ``top-12``      ``top-16``
=============================  ==============  ==============  ==============
setup, func SS                 +13.0 ps        -18.2 ps        +6.8 ps
hold, func FF                  +2.2 ps         +6.2 ps         +7.9 ps
slew, func SS                  10 pins, 249.6  12 pins, 263.0  0 pins
port skew, func SS             55.0 ps         55.3 ps         within 41.7 ps
clock pin slew, TT             84.8 ps         91.2 ps         within 60 ps
=============================  ==============  ==============  ==============

The flow read +7.0 ps setup and +7.9 ps hold after routing on ``top-16`` with no router violation.

Not checked here
----------------

The whole sign-off of the layout is in the README's table. ``top-11`` gave the south band an H-tree of its own and lost
54 ps after routing, so the south band keeps one leaf.
