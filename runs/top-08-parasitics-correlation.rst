Top: the flow's parasitics against sign-off's
=============================================

Run ``top-08`` (commit ``f3abd9a``) has +13.0 ps of setup at SS and +2.2 ps of hold at FF in
sign-off, where the flow's own timing of the same layout read +22.9 and +6.0 ps. Since
``top-08`` the last setup repair of the route stage has carried a blanket allowance for this, with
every wire 12% slower than the constraints' derate. This record puts the two extractions of the routed top
side by side on the same nets, finds the cause, and gives the flow change that makes the flow's
parasitics those of sign-off.

Both extractions were timed in the router's timer, on the final database of ``top-08`` with the
functional constraints, the tile's views and two corners in one session, as the flow's stages are.
The layout, its DEF, both SPEF files and the sign-off report are the copies kept in
``build/snap08``. Scripts and results of the comparison are in ``build/rc`` and are not part of the
repository.

The two extractions
-------------------

The flow extracts in the router after the stage is saved, with the kit's rules
(``rcx_patterns.rules``, model 0), and reads the one SPEF for both corners. The sign-off command
reads the stage's DEF into OpenROAD 26Q2, sets the resistance of the cut layers, extracts with the
same rules and model, and writes one SPEF that serves SS, TT and FF. Its three files in
``build/snap08/signoff_parasitics`` are identical. Its extraction script and log hold:

.. code-block:: text

   set ::so::cuts [list "V0" "0.0" "V1" "17.2" "V2" "17.2" "V3" "17.2" "V4" "11.8" "V5" "11.8" "V6" "8.2" ...
   [INFO RCX-0436] RC segment generation pv_engine (max_merge_res 50.0) ...
   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
   [INFO RCX-0045] Extract 80093 nets, 824840 rsegs, 824840 caps, 1233483 ccs

The kit has a single RC model, so neither side scales per corner. The DEF that sign-off read is
byte for byte the flow's ``6_final.def``, so the layer of every wire is the same on both sides.

================================  ==============  ==============
Sum over the 80,080 nets          flow            sign-off
================================  ==============  ==============
resistors                         924,117         744,760
resistance (Mohm)                 32.88           33.39
ground capacitance (pF)           108.5           68.9
coupling capacitance (pF)         70.7            96.1
total capacitance (pF)            179.2           165.0
================================  ==============  ==============

A least-squares fit of each net's resistance to its routed length by layer and its vias (from the
DEF, nets over 2 um, clocks left out) gives the same wire resistance on both sides to 0.1%: 29.7,
31.3, 18.0, 19.0, 11.9 and 12.5 ohm/um on M2 to M7. Both count the vias. The flow's come to 17.0
to 17.2 ohm on V1 to V3, 11.7 on V4 and V5 and 8.1 on V6, and sign-off's 0.4 to 0.8 ohm more.

The same fit of capacitance, on nets over 20 um with a constant for the pins, differs by layer and
by spacing:

===========================  ======  ======  ======  ======  ======  ======
fF/um                        M2      M3      M4      M5      M6      M7
===========================  ======  ======  ======  ======  ======  ======
signal nets, flow            0.204   0.151   0.206   0.170   0.202   0.131
signal nets, sign-off        0.162   0.140   0.198   0.162   0.203   0.129
clock nets, flow                                             0.138   0.141
clock nets, sign-off                                         0.146   0.147
===========================  ======  ======  ======  ======  ======  ======

The clock nets are routed with the tree's non-default rule of twice the spacing. The flow reads
short signal wires on M2 and M3 up to 20% heavier than sign-off does, and clock trunks on M6 and
M7 about 5% lighter.

The nets
--------

The table compares 22 nets: the clock trunk and the longest nets of the north band, the nets that
cross the tile row through the centre channel (and two over tile 3), the long nets of the south
band, the clock nets of the worst hold path and three short local nets. The column Where gives the
band, the centre channel or the tile the net is routed over. R and C are the net's totals, flow
first. The Elmore delay runs from the driver to the load named below, with coupling
taken to ground. The wire delay is the router's timer at SS on the latest path through that load,
from the flow's SPEF, from sign-off's, and from sign-off's with each resistor's coupling split
between its two ends (see the cause below). Clock nets are timed on the launch path of a register
behind them.

==============================  ======  =====  ===  ===========  ===========  =============  ===========  ==================
Net                             Where   Layer  um   R (ohm)      C (fF)       Coupling (fF)  Elmore (ps)  Wire delay (ps)
==============================  ======  =====  ===  ===========  ===========  =============  ===========  ==================
``clock_tree_1_net``            north   M6     254  3353 / 3366  46.6 / 50.5  27.1 / 31.5    22.9 / 29.0  24.9 / 30.6 / 27.4
``clock_tree_1_repeater1_net``  north   M6     128  1710 / 1717  21.1 / 22.9  11.5 / 13.6    16.3 / 21.2  17.6 / 21.6 / 18.9
``clock_tree_1_0_net``          north   M6     128  1811 / 1822  20.9 / 23.0  10.4 / 13.3    5.6 / 7.2    7.8 / 9.3 / 8.6
``net5390``                     north   M6     119  1904 / 1920  28.6 / 29.3  20.1 / 22.9    26.8 / 30.1  28.0 / 30.9 / 28.9
``net3489``                     north   M6     117  2208 / 2233  29.4 / 30.2  20.8 / 24.0    37.4 / 42.7  35.0 / 39.3 / 36.8
``net3960``                     north   M2     124  3532 / 3562  28.1 / 24.6  17.5 / 18.9    48.9 / 44.9  43.2 / 39.5 / 37.3
``clock_tree_net``              centre  M6     347  5051 / 5082  53.9 / 57.1  23.3 / 28.5    19.5 / 24.7  22.4 / 27.2 / 24.1
``clock_south_repeater1_net``   centre  M7     84   1290 / 1300  15.0 / 15.7  7.2 / 9.1      9.4 / 12.1   11.0 / 13.3 / 11.5
``net12564``                    centre  M7     173  4085 / 4117  31.9 / 31.6  18.3 / 22.3    69.9 / 73.8  66.1 / 69.5 / 66.5
``net27671``                    centre  M5     174  4583 / 4615  39.1 / 38.5  28.1 / 31.2    81.4 / 85.9  73.9 / 77.7 / 72.7
``net23375``                    centre  M7     203  3048 / 3057  42.3 / 43.3  31.7 / 34.6    62.1 / 90.9  52.7 / 74.2 / 52.2
``net13269``                    tile 3  M7     163  2217 / 2224  32.6 / 33.4  23.1 / 25.3    35.7 / 61.3  33.9 / 55.2 / 33.7
``clock_south_net``             south   M6     132  1934 / 1947  20.2 / 20.1  4.0 / 6.3      6.0 / 6.5    6.7 / 7.2 / 6.9
``net13280``                    south   M6     161  3375 / 3423  33.4 / 32.2  14.8 / 19.4    39.8 / 39.2  33.5 / 33.1 / 32.3
``net13088``                    south   M2     76   2041 / 2058  17.2 / 16.0  10.8 / 11.9    15.8 / 15.6  18.7 / 18.5 / 17.5
``net22114``                    south   M6     102  1875 / 1901  24.3 / 24.2  15.0 / 17.8    23.2 / 24.5  20.8 / 21.8 / 21.1
``_015977_``                    south   M6     161  2308 / 2320  31.2 / 31.2  18.7 / 21.0    32.8 / 44.9  35.8 / 48.5 / 34.8
``clknet_0__016173_``           tile 3  M7     221  3938 / 3981  31.6 / 32.8  6.4 / 9.9      29.1 / 29.2  30.5 / 30.9 / 30.6
``clknet_leaf_1_rg_clk``        tile 3  M7     179  3369 / 3399  24.3 / 26.2  8.2 / 13.2     7.1 / 7.7    12.4 / 13.0 / 12.6
``_002073_``                    local   M5     10   504 / 514    2.6 / 2.3    0.8 / 1.5      0.4 / 0.4    0.8 / 0.8 / 0.8
``net17243``                    local   M3     2    175 / 179    0.5 / 0.4    0.0 / 0.1      0.0 / 0.0    0.1 / 0.1 / 0.1
``_006549_``                    local   M3     6    299 / 304    1.2 / 0.9    0.1 / 0.5      0.1 / 0.1    0.4 / 0.4 / 0.3
==============================  ======  =====  ===  ===========  ===========  =============  ===========  ==================

The loads are ``clock_tree_1_0/A``, ``clock_tree_1/A``, ``clock_tree_1_0_0/A``,
``rebuffer13679/A``, ``load_slew22397/A``, ``rebuffer10167/A``, ``clock_tree_1_repeater1/A``,
``clock_south/A``, ``load_slew28105/A``, ``load_slew28083/A``, ``load_slew23763/A``,
``load_slew13268/A``, ``clkbuf_1_1_0_clock_south_net/A``, ``load_slew12043/A``,
``load_slew22501/A``, ``rebuffer8711/A``, ``_085555_/C1``, ``clkbuf_2_0_0__016173_/A``,
``clkbuf_leaf_3_rg_clk/A``, ``rebuffer2957/A``, ``hold24583/A`` and ``_067938_/B``, in the order
of the table. ``net23375`` belongs to the scan enable's tree, which case analysis holds in this
mode, so it was timed unconstrained with the enable released.

Resistance agrees within 2.5% on every net. Capacitance agrees within 4% on the long nets of M5 to
M7, sign-off reads the M2 nets 7 to 13% lighter, and the clock trunks up to 10% heavier. Yet
sign-off's wire delay is up to 21.5 ps longer (``net23375``, ``net13269``) and up to 3.7 ps shorter
(``net3960``). Over the whole top the Elmore delay of sign-off's extraction less the flow's is, by
class:

===========================================  ======  =========  ========
Nets                                         count   mean (ps)  max (ps)
===========================================  ======  =========  ========
through the centre channel, across the row   26      +4.3       +28.8
north band, east to west                     25      +2.3       +9.0
south band, east to west                     131     +1.2       +12.1
clock nets                                   3,520   +0.1       +6.1
other nets of 10 um or more                  17,739  +0.3       +25.6
short nets, under 10 um                      58,639  0.0        +0.1
===========================================  ======  =========  ========

Paths
-----

====================================  ==========  ==========  ==========  ==========
Extraction timed                      setup, SS   band path   hold, FF    ring path
====================================  ==========  ==========  ==========  ==========
the flow's                            +22.85      +31.03      +5.99       +7.70
the flow's, late wires x 1.05 x 1.12  +1.74       +1.74
sign-off's                            +12.82      +12.82      +2.17       +2.17
sign-off's, in its own timer          +13.02      +13.02      +2.18       +2.18
====================================  ==========  ==========  ==========  ==========

The band path runs from ``u_feeder.u_op_band.centre_data[50]`` in the north band down the centre
channel (``net12564``) and east along the south band to ``g_pair[3].band_data[50]``. It is the worst
setup path of sign-off and only 8 ps behind the flow's worst (``u_feeder.u_g_delay.stage[8][0]``
to ``u_gain.s1_low[23]``, +22.85 in the flow and +29.71 on sign-off's SPEF). The same path to
``g_pair[0]`` loses as much (+71.5 to +53.4 ps). The ring path is the hold check of
``u_ring.held_type[1944]`` into the scan input of ``u_ring.g_type[7].g_field[4].value[1]``. Every
hold path through the band nets keeps 28 ps or more on both sides. Sign-off's extraction also
gives 5 slew violators in this mode at SS where the flow's gives 4, the worst at
``load_slew28083/A`` with 249.6 ps against 240.5 ps. Sign-off reported the same 249.6 ps.

On the band path the 18.2 ps are made up as follows:

=============================================  ==========  ==========
Part of the band path (ps)                     flow        sign-off
=============================================  ==========  ==========
launch clock at ``centre_data[50]/CLK``        594.4       621.1
data, from the clock pin to ``D``              619.1       614.4
capture clock at ``band_data[50]/CLK``         1306.4      1311.6
reconvergence, uncertainty and setup time      -61.9       -63.3
slack                                          +31.03      +12.82
=============================================  ==========  ==========

The launch clock comes 26.7 ps later. Its wires account for 21.0 ps, 14.5 of them on the three
north trunk nets ``clock_tree_net``, ``clock_tree_1_repeater1_net`` and ``clock_tree_1_net`` (4.0
to 5.7 ps each), and its buffers for 5.7 ps, since they see slower slews. The capture clock, on the
shorter south branch, comes only 5.2 ps later, and the data path itself is 4.7 ps faster. The
18 ps that the route stage's comments put on the band nets are therefore mostly skew between the
north trunk and the south branch of the clock.
On the ring path the capture clock comes 4.1 ps later and the data arrive 1.5 ps sooner, which
takes hold from +7.7 to +2.2 ps.

Cause
-----

Sign-off's extractor builds one resistor for each unbroken run of metal and splits only its ground
capacitance between the two ends. The whole coupling capacitance of the run is put on the end
away from the driver. The flow's extraction cuts the same run into pieces of about 50 ohm with
both kinds of capacitance spread along it. On ``net13269``, 159 um of M7 over tile 3, sign-off has:

.. code-block:: text

   load_slew13269:Y  -> net13269:24        115 ohm in three resistors   ground 0.10 fF
   net13269:24       -> net13269:26        1987.5 ohm                   ground 3.93 fF, coupling 0.43 fF at :24
                                                                        ground 3.91 fF, coupling 24.85 fF at :26
   net13269:26       -> load_slew13268:A   121 ohm in three resistors

where the flow has 46 resistors of 17 to 50 ohm with about 0.22 fF of ground and 0.58 fF of coupling
on each node. The far-end coupling adds 1987.5 x 24.85 / 2 = 24.7 ps to the Elmore delay, and the
timer reads the wire 21.3 ps slower. On the nets of 10 um or more, sign-off's 18,927 resistors of
150 ohm or more between plain wire nodes carry 40,633 fF of coupling at their far ends and 193 fF
at their near ends, and their ground capacitance half at each end. The long runs are the M6 of the
north and south bands and the M7 of the crossings, so the effect falls on the band nets and the
clock trunks.

Each cause was measured on the band and ring paths by timing SPEF files built from the two
extractions: the flow's with each net's resistors scaled to sign-off's total, and sign-off's with
half of each coupling capacitance moved to the near end of its resistor.

=====================================================  ===========  ===========
Cause (ps)                                             band path    ring path
=====================================================  ===========  ===========
coupling at the far end of long resistors              -11.68       -0.28
capacitance: short M2 and M3 wires lighter and clock   -5.26        -4.80
trunks 5 to 10% heavier in sign-off
resistance, mostly the vias' 0.4 to 0.8 ohm more in    -1.26        -0.45
sign-off
resistance per unit length, corner scaling, layer      0            0
assignment
total in the router's timer                            -18.21       -5.53
timer, sign-off's against the router's                 +0.20        +0.01
total against sign-off's own report                    -18.01       -5.52
=====================================================  ===========  ===========

With the coupling split, sign-off's Elmore delays come within 3.2 ps of the flow's on every net of
the top (2.4 ps outside the clock nets), and the residual mostly runs the other way, where the
flow is heavier. Setup then reads +24.5 ps. The capacitance difference is what moves hold, since
the flow's heavier short nets slow the data into the ring's scan inputs while the ``rg_clk`` tree
on M7 reads lighter.

The router's extraction can't be made to model the wires as sign-off does. With ``-max_res 100000``
its long resistors still carry their coupling half at each end. ``-cc_model`` 3 and 6 and
``-context_depth`` 3 and 6 move the clock trunks' capacitance by 0.4% at most, and the
kit's ``set_layer_rc`` values act only on estimates (its resistances are the same with and without
the kit's RC script). A blanket derate can't follow the cause either. With every late wire 12%
slower, the flow's timer gives +1.7 ps on the band path and +19.5 ps on the gain path, where
sign-off reads +12.8 and +29.7, while the nets that sign-off reads faster are slowed as well.

Proposed change
---------------

The flow extracts every routed stage with OpenROAD's extractor, the same rules and the kit's via
resistances, exactly as the sign-off command does, and reads that SPEF into the router. The router
goes on repairing and reporting as before.

A new script ``flow/lib/rcx.tcl``, run by OpenROAD:

.. code-block:: tcl

   foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
       read_lef $lef
   }
   read_def $::env(RCX_DEF)

   # The technology LEF gives the cut layers no resistance. These are the kit's via values from its
   # RC script, in ohms, which the sign-off command sets the same way before it extracts.
   set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
   dict for {layer ohms} $cut_resistance {
       [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }

   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
   write_spef $::env(RCX_SPEF)

In ``flow/lib/design.tcl``, ``read_routed_parasitics`` becomes:

.. code-block:: tcl

   # Parasitics of the routed wires, extracted from the stage's DEF by the open extractor with the
   # kit's via resistances, as sign-off extracts them. The stage must be saved first.
   proc read_routed_parasitics {name {stage ""}} {
       if {$stage eq ""} {
           set stage $name
       }
       set ::env(RCX_DEF) $::design_dir/$stage.def
       set ::env(RCX_SPEF) $::design_dir/$name.spef
       exec $::env(OPENROAD) -no_splash -no_init -threads 1 -exit flow/lib/rcx.tcl >& $::design_dir/$name.rcx.log
       read_spef $::design_dir/$name.spef
   }

and the other places change with it:

- ``flow/lib/views.tcl`` extracts the final stage: ``read_routed_parasitics views_$corner 6_final``;
- the ``Makefile`` exports ``OPENROAD`` beside its ``OPENROAD ?= openroad``;
- every stamp that lists ``flow/lib/design.tcl`` (``top_stage``, ``tile_stage`` and the tile's
  views) lists ``flow/lib/rcx.tcl`` too;
- in ``flow/pv_engine/eco.tcl`` the last setup repair runs without the allowance, so the three lines
  ``set_timing_derate -late -net_delay [expr {1.05 * 1.12}]``, ``repair_timing -setup ...`` and
  ``set_timing_derate -late -net_delay 1.05`` become ``repair_timing -setup -setup_margin
  $eco_setup_margin``, and the comments on the 18 ps in ``eco.tcl`` and ``flow/pv_engine/setup.tcl``
  go.

A single extraction model still serves both corners, as in sign-off. ``eco_setup_margin`` can come
back from 20 ps once a route stage on this extraction has been timed in sign-off.

Effect
------

OpenROAD can't read the router's database, so the proposed script extracted ``6_final.def`` of
``build/snap08``, which was written from that database. The run took 54 s and 0.5 GB, on one core
although four were allowed. Its SPEF is the same as sign-off's ``SS.spef`` line for line, apart
from the date, so every net of the table has a residual of 0.0 in R, C, Elmore and wire delay. The
router reads it with the same 13 unannotated drivers as the flow's own SPEF.

=========================================  ==========  ==========  ==========  ==========
Figure                                     flow now    proposed    sign-off    residual
=========================================  ==========  ==========  ==========  ==========
setup, SS (ps)                             +22.85      +12.82      +13.02      -0.20
band path, SS (ps)                         +31.03      +12.82      +13.02      -0.20
hold, FF (ps)                              +5.99       +2.17       +2.18       -0.01
ring path, FF (ps)                         +7.70       +2.17       +2.18       -0.01
slew violators at SS, worst (ps)           4, 240.5    5, 249.6    10, 249.6   0.0
=========================================  ==========  ==========  ==========  ==========

The residual is the timer's alone. With the change, the route stage's last hold repair would have
seen the ring path at +2.2 ps, under its 6 ps hold margin, and the last setup repair would have
worked on the band path that sign-off finds. The slew repair of the long centre-channel nets,
still open in sign-off's electrical check, would likewise see the 249.6 ps that sign-off reads
instead of 240.5 ps.

Not checked
-----------

The route stage was not run again with the change, so its repairs, its cell area and whether the
20 ps setup margin can go are not measured. The tile's flow, whose views and stages would also
take the new extraction, was not run again, and neither was the shift mode or the TT corner.
Sign-off counts 10 slew violators in this mode at SS where the router's timer finds 5 on the same
SPEF. That was not followed up. Whether sign-off's far-end coupling or the flow's spread coupling
is nearer the silicon was not judged. For late paths along long straight runs sign-off's model is
the more pessimistic one, by R x Cc / 2 in Elmore terms.
