Tile: register file orientation and pin access
==============================================

Runs ``tile-03`` to ``tile-05``: the two ``fakeregfile_128x64`` macros in the south corners of the
tile, first turned so that their pins face north, then upright with their pins facing the middle.

Quarter turn
------------

The macro's pins are 24 nm squares on M4 along one edge, 0.144 um apart, with the M4 supply
stripes of the macro running up to 48 nm from them. Turned by R270, the pins lie on the north edge,
where M4 must enter them across its direction. Global routing closed, but detailed routing stopped after four rounds with 531 violations, all but
two of them within 12 um of the south edge, at the macro pins:

=====  ========  ====================
Count  Layer     Rule
=====  ========  ====================
221    M4        metal spacing
116    M4        end-of-line keep-out
71     V4        cut spacing
58     M4        end-of-line spacing
63     M4, M5    short
=====  ========  ====================

The router named wires over the operating-point file as the cause.

Upright
-------

Upright, the state file is mirrored (MY) in the south-west corner and the operating-point file
unturned (R0) in the south-east, so both pin edges face the lanes in the middle and are entered
along M4. The macro grid gets its own M5 straps over each file, joined to the M6 straps.

===================================================  ==========
Placement of the files                               violations
===================================================  ==========
R270, pin centres on M5 tracks                       531
MY / R0, pin centres on M5 tracks                    10
MY / R0, 0.54 um up, pins centred on M4 tracks       2
MY / R0, 0.54 um up, inner pin end on an M4 track    0
===================================================  ==========

The last two misses were the lowest pin of the operating-point file (``rdata_out[0]``), whose wire
end was pushed into the file's VSS stripe 24 nm beyond the pin. With the inner end of the pins on an
M4 track, the router stops the wire there. Two other router seeds on the earlier placement had
left the same two. ``place_macro_on_tracks`` in the floorplan library now does this alignment.

Result
------

After the change the tile routed with no violation. Sign-off (slack, electrical, clocks, placement,
macros, grid, routing) on that layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_valid, op_valid
   setup_slack_func_SS_ns=0.014333 hold_slack_func_FF_ns=0.006812 clock_skew_ns=0.022648

The two unbuffered ports were fixed by ``buffer_ports`` in the placement stage (``tile-06``).
Paths through the register files rest on their typical-only view with a 10% derate, so they are
estimates.
