Configuration units
===================

The register ring node ``pv_ring`` keeps the write set and the held set on ``rg_clk``. A commit copies the write set
into the held set, and ``pv_cfg`` reads the held set on ``clk``, one word at a time, and applies it: it writes the tile
configuration registers, keeps the applied copy that the feeder and the step broadcast use, and schedules the
refreshes of the operating-point terms. ``pv_feeder`` computes the terms of one input at a time from the frame store and
writes them to that input's tile, and takes the type parameters of each module from a read port of ``pv_cfg``. The two
clocks meet only in ``pv_sync`` instances and in the held set, which the core reads as qualified data.

Ring node
---------

Every word on ``rg_in_*`` leaves on ``rg_out_*`` one ``rg_clk`` cycle later. The node counts the words of a packet
(header, high data word, low data word) and changes only the data words of its own packets:

============ =============================================== =============================================
Operation    Takes effect                                    Data words on the way out
============ =============================================== =============================================
write        in the cycle of the low data word                unchanged
read         register sampled in the cycle of the high word   ``{8'h00, value[23:16]}``, ``value[15:0]``
commit       in the cycle of the header                       high word unchanged, low word 1 or 0
none, other  nothing                                          unchanged
============ =============================================== =============================================

A register that a write does not name, the read-only ranges included, is left alone, and an unmapped address reads
as zero. Values are masked to the register's width (24 bits, 4 bits for a string, 8 bits for the input enables). A
word with ``rg_in_valid`` low ends a packet, so the next valid word is taken as a header.

A commit is accepted when no transfer is in progress and the core reports itself ready (status bit 4). It then copies
the write set into the held set in the same cycle, raises ``transfer_request`` and clears ``refused``. Otherwise it is
refused and sets ``refused``. A transfer is in progress (``busy``) while any of the four handshake levels below is
high, and status bit 0 shows ``busy``, so a commit is refused exactly when a status read in the cycle of its header
would show bit 0 set or bit 4 clear. Bit 0 is set from the accepted commit until ``load_grant`` has fallen after the
acknowledgement, and while the core holds ``core_load_request``, so during every initialization. Once a read shows bit
0 clear and bit 4 set, only a commit or a reset can change either.

Every register of the write set sits behind its own clock gate, opened by its write, and the held set behind one gate,
opened by an accepted commit. Each gate is also open while ``rg_rst_n`` is low, so that the reset reaches its
registers.

Transfer between the clocks
---------------------------

The transfer uses two four-phase handshakes of levels. Each level comes from a register and is read through
``pv_sync`` on the other side.

===================== ============= =====================================================================
Level                 From          Meaning
===================== ============= =====================================================================
``transfer_request``  ring          a committed held set waits to be applied
``load_grant``        ring          the ring has seen ``core_load_request`` (it follows it one cycle later)
``core_load_request`` core          the core may read the held set
``core_ack``          core          the core has applied the held set of the pending commit
``core_status[4:0]``  core          ``step_late``, ``two_frames``, ready, ``frame_error``, ``frame_late`` (bits 6 to 2)
===================== ============= =====================================================================

``core_status[4]`` is the registered ``step_late`` flag of ``pv_link``, which the ring's synchronizer carries to status
bit 6. ``pv_link`` sets the flag and clears it on the core's ``frame_flags_clear``, as the frame store clears
``frame_late``.

The core reads the held set only while it holds ``core_load_request``, also for a commit. A commit runs as follows:

#. The ring raises ``transfer_request``.
#. The core sees it, waits until ``load_grant`` is low, and raises ``core_load_request``.
#. After 64 cycles, and once ``load_grant`` is high, the transfer is seen. From that cycle on the core reads the type
   parameters it needs, the strings, the input enables, ``wstep`` and the temperature settings into its
   next-configuration registers, one word a cycle (see `Held set read port`_).
#. The core applies the configuration at once or input by input (next section). The tile parameters are read from
   the held set while they are written to the tiles.
#. The core raises ``core_ack``, the ring drops ``transfer_request``, and the core drops ``core_ack`` and
   ``core_load_request`` together, once its ready level (``core_status[2]``) is out.

The held set changes only on an accepted commit and in a reset of the ring, and the ring allows neither while any of
the four levels is high, except in a reset of both sides. Since ``core_load_request`` is high for the whole time the
core reads, the held set cannot change under the core.

The core waits 64 cycles after raising ``core_load_request`` before it trusts ``load_grant``. A grant can be left
over from a request that a core reset cut to a cycle or two, and the ring may drop it only after the core's new
request has started. By the end of the wait the ring has seen the new request, which takes at most three ring cycles
(36 ``clk`` cycles), so the held set is frozen from then on. The wait also holds for a ring clock down to about
60 MHz.

Held set read port
------------------

The ring drives ``held_data`` from a multiplexer of the held set, selected by ``held_address``, a register of
``pv_cfg``. Addresses are those of the ring's register map, and an unmapped address reads as zero. The core reads only
while it holds ``core_load_request``, when the held set cannot change, so only the path from ``held_address`` through
the multiplexer is timed as a ``clk`` path. The word is caught in ``write_data`` and, during a load, stored in its
next-configuration register one cycle later.

A load starts in the cycle in which the transfer is seen and reads 78 words in this order:

=========================== ==========================================
Addresses                   Content
=========================== ==========================================
16y+6 to 16y+10, y = 0 to 7 p0, p1, kb, c0 and c1 of each type
0x080 to 0x09F              strings
0x0A0                       input enables
0x0A4 to 0x0A8              ``wstep``, tdef, tmin, tmax, tref
=========================== ==========================================

The cold-start rule is evaluated when the last word is stored. A transfer applied at once, and the initialization,
switch their first input in the cycle after that. A transfer that goes input by input switches no input before step
cycle 467 of the next step, long after the load has ended, and elaboration stops if the load could outlast that.
While the tile registers are written, the same port reads rs to vmax of the string's type and imax to gceil, one word
for each address written.

Applying a configuration
------------------------

The core applies the held set at once when ``link_idle`` is high in the cycle after the transfer is seen (no request
accepted in the last 1,024 cycles, or none since reset). It raises ``apply_busy`` and checks ``link_idle`` again in the
next cycle. A request taken at the edge where ``apply_busy`` rose leaves ``link_idle`` low, and the transfer then goes
input by input: if one or more inputs had already switched, the next input switches in the gap of that request's own
step, and if none had, input 0 switches in the gap of the step after it. Otherwise the first input is switched once
the held set has been read, the eight inputs are switched 80 cycles apart, and ``apply_busy`` falls once the last
operating-point and configuration words have left the band, 753 cycles after it rose.

Input by input, a transfer seen in step n switches input u in the gap of step n+u+1. A transfer that goes input by
input and then finds ``link_idle`` high, because the requests stopped, switches its remaining inputs at once in the same
way.

=========================================== ============================================================
Part of the configuration                   Takes effect
=========================================== ============================================================
rs, gsh, scale0 to scale2, vmax             written to the input's tile when the input switches
imax, dimax, gceil                          written to the input's tile when the input switches
string enables and types, input enable      tile and ``input_active`` when the input switches
p0, p1, kb, c0, c1, tdef, tmin, tmax, tref  refreshes of inputs already switched, and every refresh after
                                            the transfer
wstep                                       at the end of the transfer
=========================================== ============================================================

Switching an input starts a refresh of it with the new parameters and writes all 32 registers of its tile, in address
order, so the control word (address 31) comes last. The control word holds the input enable in bit 0 and the cold-start
request in bit 1. An input is cold-started when its enable rises or when the enable or type of any of its strings
changes, compared with the configuration applied before the transfer. After a core reset every input is cold-started.
``input_active`` and the applied strings of the input change once its control word has gone out, and the type
parameters, temperature settings and ``wstep`` when the transfer ends. At the end the core also pulses
``frame_flags_clear``.

Initialization after ``rst_n`` is a transfer of the same kind, applied at once with every input cold-started. The core
raises ``core_load_request`` one cycle after the reset. If a commit was pending on the ring side when the transfer
was seen, the core acknowledges it at the end. ``init_done`` rises within 830 cycles after ``rst_n`` rises, with a ring
that is not in reset, ``core_status[2]`` a cycle later, and ``core_load_request`` falls four cycles after that at the
earliest.

Refresh schedule
----------------

In each step the gap refresh is decided at step cycle 467. The input refreshed is the next input of a transfer that
goes input by input, or else input ``step_number`` if ``input_active`` has it on, or none. The feeder starts the
refresh one cycle later and its words leave the band with a fixed latency.

=============================================================== ==========
Event of a gap refresh                                          Step cycle
=============================================================== ==========
refresh decided                                                 467
``refresh_start`` at the feeder                                 468
frame reads (previous word i, then current word i)              469 to 548
operating-point word of module m at the tile port register      500 + m
configuration write of address a, switched input only           500 + a
``input_active`` of a switched input changes                    528
=============================================================== ==========

Frame reads are issued only when ``two_frames`` is high. The frame weight and ``two_frames`` must not change while a
refresh runs, which holds because the frame store changes them only at a step boundary and no refresh runs across one.

Feeder
------

The feeder converts module 2i in the cycle in which the current-frame word i arrives, with the previous-frame word
held from the cycle before, and module 2i+1 in the next cycle. From the register that holds the converted values
(stage 0) the terms follow the order of the specification:

====== ==================================================================================
Stage  Operation entering the stage
====== ==================================================================================
0      GB - GA and TB - TA
3      w (GB - GA) and w (TB - TA)
6      GA + w (GB - GA) and TA + w (TB - TA)
9      max0 of G, max with tmin of T
10     min with tmax of T, or G = +0 and T = tdef without two frames
11     T - tref and recip(T)
14     p1 dT and c1 dT
17     p0 + p1 dT, c0 + c1 dT and kb recip(T)
20     G (p0 + p1 dT)
23     max0 of Iph, min with +0 of c, the three 21-bit forms
24     word register, then the centre and pair registers of the band
====== ==================================================================================

The type parameters of a module are read from ``pv_cfg`` at stage 12, by the type of the module's string and from the
next or the applied table according to the refresh. They come back registered one cycle later. p1 and c1 are then
loaded into the operand registers of their multipliers, and p0, kb and c0 follow the module to stage 17 through a delay
line. The temperature settings are loaded one stage before their use, tref already negated. The weight and T are held,
and dT is formed, once for each unit that takes them, so every arithmetic unit of the feeder starts from registers
next to it. The stage numbers follow from the latencies of the arithmetic units. Elaboration stops if the reciprocal
and the multiply branch no longer meet at stage 17, or if a refresh would still be converting when the next can start.

The operating-point bus and the tile configuration bus each pass a centre register and one register above each tile
pair (``pv_band_bus``), and then the tile's own port register. The centre stage keeps a select register for each pair,
and a pair's registers load only on their own select. The enable of each pair's clock gate thus comes from a register
that is placed in the pair's band segment rather than from the feeder or the configuration unit.

Resets
------

=================== ===============================================================================================
Reset               Configuration units
=================== ===============================================================================================
``rst_n`` alone     ``pv_cfg`` and ``pv_feeder`` reset, the core loads the held set and initializes. A pending commit
                    stays pending on the ring side until the core has loaded it and acknowledged it.
``rg_rst_n`` alone  Packet state, write set and ``refused`` reset, ``load_grant`` is held low. ``transfer_request``
                    stays up until the acknowledgement, and the held set is kept if ``busy`` (status bit 0) is
                    high at the first ring edge of the reset, and cleared there otherwise. The core's applied
                    configuration is unchanged.
both                The ring clears ``transfer_request`` and the held set, and the core loads the zero held set.
=================== ===============================================================================================

The ring takes its reset as a reset of both sides when it sees the core in reset, that is ready, ``core_load_request``
and ``core_ack`` all low. A core that is not in reset never shows this, because it raises ``core_load_request`` one
cycle after its reset and drops it only four cycles after its ready level has risen. The levels pass separate
synchronizer stages and crossing paths that the constraints hold to 833 ps each, so a ring edge that finds the load
request low comes more than a ``clk`` cycle after ready reached its own synchronizer, and finds ready high at every
phase of the clocks. A ring reset that starts within three ring cycles after ``rst_n`` rises may still count as a
reset of both.

Minimum lengths, as these units need them:

* ``rg_rst_n``, 4 ``rg_clk`` cycles. The ring reads the core's levels through a synchronizer without reset, which
  flushes in two cycles, and acts on them in the third. The fourth covers a core reset that starts up to a ``clk``
  cycle after the ring's, when both are asserted together.
* ``rst_n``, 1 cycle for the configuration unit and the feeder. For the two resets to act together, ``rst_n`` must
  stay low for at least 24 ``clk`` cycles (two ring cycles) from the fall of ``rg_rst_n``, so that the ring sees the
  core in reset. The specification's figure of 32 cycles, which the reset pipeline to the tiles sets, leaves 8 cycles of
  margin here.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - From
     - Scheme
     - To
   * - ``u_ring.transfer_request``, ``u_ring.load_grant``
     - synchronizer
     - ``u_cfg.u_ring_sync``
   * - ``u_cfg.core_ack``, ``u_cfg.core_load_request``
     - synchronizer
     - ``u_ring.u_handshake_sync``
   * - ``u_cfg.core_status``
     - synchronizer
     - ``u_ring.u_status_sync``
   * - ``u_ring.held_*``, through the read port multiplexer
     - qualified
     - ``u_cfg.write_data``, loaded during a load or a tile register write, both while ``core_load_request`` is held

The qualified paths need a bound (one ``clk`` period is enough, since the held set is stable for many cycles before it
is read) and no hold check. A scan chain must not end on the first stage of a ``pv_sync``.

Ports
-----

``pv_ring``:

===================== ===== ============ ==================================================================
Port                  Dir   Width        Use
===================== ===== ============ ==================================================================
rg_clk                in    1            ring clock
rg_rst_n              in    1            ring reset
scan_en               in    1            test enable of the clock gates
rg_in_valid           in    1            word valid from the previous node
rg_in_data            in    16           word from the previous node
rg_out_valid          out   1            word valid to the next node
rg_out_data           out   16           word to the next node
transfer_request      out   1            level to the core
load_grant            out   1            level to the core
core_ack              in    1            level from the core
core_load_request     in    1            level from the core
core_status           in    5            levels from the core, status bits 6 to 2
held_address          in    8            held set read address, in the register map
held_data             out   24           held set word at held_address
===================== ===== ============ ==================================================================

``pv_cfg`` (``clk``, ``rst_n`` and the held set read port as above):

===================== ===== ============ ==================================================================
Port                  Dir   Width        Use
===================== ===== ============ ==================================================================
transfer_request      in    1            level from the ring
load_grant            in    1            level from the ring
core_ack              out   1            level to the ring
core_load_request     out   1            level to the ring
core_status           out   5            registered step_late, two_frames, init_done, frame_error, frame_late
step_valid            in    1            step cycle 0, from ``pv_link``
step_number           in    3            step index n mod 8
step_cycle            in    10           cycle within the step
link_idle             in    1            no request in the last 1,024 cycles or since reset
init_done             out   1            initialization finished
apply_busy            out   1            a transfer is applied at once, from a register
input_active          out   8            applied input enables
two_frames            in    1            from the frame store
frame_late            in    1            sticky flag from the frame store
frame_error           in    1            sticky flag from the frame store
frame_flags_clear     out   1            one-cycle pulse at the end of every transfer
weight_step           out   24           applied wstep
refresh_start         out   1            start a refresh
refresh_input         out   3            input to refresh
refresh_next          out   1            take the parameters from the next tables
refresh_types         out   4 x 3        types of the input's four strings
refresh_busy          in    1            feeder busy, band included
type_read_valid       in    1            type parameter read
type_read_next        in    1            read from the next table, else from the applied one
type_read_index       in    3            type
type_read_data        out   5 x 24       p0, p1, kb, c0, c1 of the type, a cycle after the read
applied_temps         out   4 x 24       tdef, tmin, tmax, tref, applied
next_temps            out   4 x 24       the same, from the transfer in progress
tile_cfg_valid        out   8            configuration write to tile t
tile_cfg_addr         out   40           address, tile t at bits 5t + 4 to 5t
tile_cfg_data         out   192          data, tile t at bits 24t + 23 to 24t
===================== ===== ============ ==================================================================

``pv_feeder`` (``clk``, ``rst_n``, and the refresh, type read and temperature ports of ``pv_cfg`` in the other
direction):

===================== ===== ============ ==================================================================
Port                  Dir   Width        Use
===================== ===== ============ ==================================================================
refresh_busy          out   1            a refresh is in progress or its words are in the band
frame_weight          in    24           interpolation weight w
two_frames            in    1            previous and current frames valid
frame_read_valid      out   1            frame store read, from a register
frame_read_input      out   3            frame memory
frame_read_slot       out   1            0 previous frame, 1 current frame
frame_read_word       out   6            module pair
frame_read_data_valid in    1            read data valid, three cycles after the read
frame_read_data       in    64           read data
tile_op_valid         out   8            operating-point write to tile t
tile_op_addr          out   56           module, tile t at bits 7t + 6 to 7t
tile_op_data          out   512          word, tile t at bits 64t + 63 to 64t
===================== ===== ============ ==================================================================

Note that a tile must take operating-point and configuration writes while its root clock gate is closed, because an
input that is enabled by a transfer, and every input after a reset, receives them before its first active step.

Tests
-----

``tests/unit/run_config_units.py`` lints the units and runs three benches under ``build/cfg/``. The ring bench checks
pass-through, every register's write and read-back, commits, refusals, status, the held set read port at every address
and the three kinds of reset. The feeder bench answers the type reads as ``pv_cfg`` does, compares 64 refreshes (sweeps
of eight back to back, single refreshes from either table, with and without two frames) word by word with the model's
feeder, and checks the 32-cycle latency. The transfer bench joins the ring, the
configuration unit, the feeder and the link, starts from a random state, and places a core, ring or both reset at every
``clk`` cycle of an at-once transfer and every eleventh cycle of one that goes input by input, while further writes and
commits arrive on the ring. It checks that the held set never changes while the core may read it, that each accepted
commit is acknowledged exactly once (or dropped by a reset of both), that the applied configuration and every tile
register match the last set read, that no transfer starts by itself, and that no tile is written during lane work.
Both benches also poll as a host does, with a status read and a commit right behind it, across the clear of
``pending``: the ring bench across each change of the levels of a transfer and of an initialization, the transfer
bench after transfers at once and input by input, from each ring cycle of the pair. The first commit after a read
that shows ``pending`` clear and ready must be accepted. The transfer bench then moves ``rst_n`` alone by one ``clk``
cycle against a ring edge over two ring periods and holds ``rg_rst_n`` from within the initialization until after
``lk_in_ready`` rises, and the held set must be kept at every phase. These two sweeps run at ring clocks of 97, 100
and 103 MHz, and throughout the bench the ring must never see the core in reset more than four ring cycles after
``rst_n`` rose. ``make cfg-faults`` puts each of the two faults that these checks were written for back into a copy
of the RTL (``tests/cases/cfg``), and the ring bench or the transfer bench must then report it. ``--corrupt`` changes
one expected value in each bench, which must then fail.
