Interface of pv_engine
======================

The engine has four interfaces: the converter-solver link and the frame stream on the core clock ``clk``, the register ring
on its own clock ``rg_clk``, and scan. Every rule that the testbench checks at the ports is stated here. Numbers are 24-bit
floats (f24, see :doc:`arithmetic`) unless a width says otherwise.

Ports
-----

=============== ===== ===== ========= ==================================================================
Port            Dir   Width Clock     Use
=============== ===== ===== ========= ==================================================================
clk             in    1               core clock, 1.2 GHz
rst_n           in    1     clk       core reset, synchronous, active low
lk_in_valid     in    1     clk       request valid
lk_in_ready     out   1     clk       request ready
lk_in_data      in    192   clk       input voltage of input t at bits 24t+23:24t
lk_out_valid    out   1     clk       result valid
lk_out_ready    in    1     clk       result ready
lk_out_data     out   384   clk       input t: current at 48t+23:48t, conductance at 48t+47:48t+24
fs_tvalid       in    1     clk       frame stream valid
fs_tready       out   1     clk       frame stream ready
fs_tdata        in    64    clk       frame stream data
fs_tlast        in    1     clk       last beat of a frame
rg_clk          in    1               ring clock, 100 MHz, asynchronous to clk
rg_rst_n        in    1     rg_clk    ring reset, synchronous, active low
rg_in_valid     in    1     rg_clk    ring word valid, from the previous node
rg_in_data      in    16    rg_clk    ring word
rg_out_valid    out   1     rg_clk    ring word valid, to the next node
rg_out_data     out   16    rg_clk    ring word
scan_en         in    1               scan shift enable, held low in functional mode
scan_in         in    144             scan chain inputs
scan_out        out   144             scan chain outputs
=============== ===== ===== ========= ==================================================================

The link ports lie on the north edge, the frame stream, ring and scan ports on the south edge, and ``clk`` and ``rst_n`` at
the centre of the north edge. Scan chains 16t to 16t+15 run through tile t, chains 128 to 137 through the top's ``clk``
registers and chains 138 to 143 through its ``rg_clk`` registers, so no chain holds more than about 1,000 flops.

Converter-solver link
---------------------

A request carries the eight input voltages of one simulation step. It is accepted on a rising edge of ``clk`` at which
``lk_in_valid`` and ``lk_in_ready`` are both high, and ``lk_in_data`` must stay stable from the first cycle of
``lk_in_valid`` until then. Every accepted request is a step boundary for all eight inputs, whether enabled or not.

``lk_in_ready`` is high only when all of the following hold:

* ``rst_n`` is high and the initialization after the last core reset has finished;
* no configuration transfer is being applied at once (see `Configuration transfer`_);
* at least 600 cycles have passed since the last accepted request, so the next one can be accepted 600 cycles after it at
  the earliest;
* the result of the last accepted request has been taken.

At most one step is therefore in flight. A request offered early simply waits, and a late one starts its step when it is
accepted. The result of a step appears with ``lk_out_valid`` high, at most 590 cycles after the accepting edge, and is held
with ``lk_out_data`` stable until a rising edge at which ``lk_out_ready`` is high. Holding ``lk_out_ready`` low keeps the
result and holds off the next request. For each input the result is the Norton pair of its enabled strings: the sum of the
string currents and the sum of their incremental conductances (``-dI/dV``). A disabled input returns +0 and +0.

Frame stream
------------

Frames of irradiance and module temperature arrive as AXI4-Stream transfers (``fs_tvalid`` and ``fs_tready`` high on a
rising edge). A frame is 320 beats, and ``fs_tlast`` is set on beat 319 only. Beat i carries modules 2i and 2i+1 of the
array, where module 80t+m is module m mod 20 of string m/20 of input t:

=========== ==========================
Bits        Field
=========== ==========================
15:0        irradiance of module 2i
31:16       temperature of module 2i
47:32       irradiance of module 2i+1
63:48       temperature of module 2i+1
=========== ==========================

Each field is a 16-bit unsigned frame float (see :doc:`arithmetic`): irradiance in W/m2, temperature in kelvin.

A complete frame becomes ready. At the next step boundary a ready frame becomes the current frame, the former current frame
becomes the previous one, and the interpolation weight restarts at zero. ``fs_tready`` is low while a complete frame waits
for that boundary, while ``rst_n`` is low or the initialization runs, and in a cycle in which the feeder reads the frame memory
that the waiting beat is written to. The feeder reads memory t in step cycles 469 to 548 of a step whose gap refreshes
input t, while two frames are valid, and during the refreshes of a transfer applied at once and of the initialization.
A short frame (``fs_tlast`` before beat 319) or a long one (no ``fs_tlast`` on beat 319; the beats after it are accepted
and dropped up to and including the next ``fs_tlast``) is discarded and sets the ``frame_error`` status flag. A short
frame sets ``frame_error`` at its ``fs_tlast``, and a long one at its beat 319.

Register ring
-------------

The ring is a daisy chain of nodes on ``rg_clk``. Every word received on ``rg_in_*`` leaves on ``rg_out_*`` exactly one cycle
later. A packet is three words on consecutive cycles: a header, the high data word and the low data word. A gap inside a
packet is not allowed.

=========== =====================================================
Header bits Field
=========== =====================================================
15:12       node identifier (3 for this engine)
11:10       operation: 0 none, 1 write, 2 read, 3 commit
9:0         register address
=========== =====================================================

Packets for other nodes pass unchanged. For its own packets the engine changes the data words on their way through: a read
returns the register's 32 bits (unused upper bits zero), a commit returns 1 in the low word when it was accepted and 0 when
it was refused, and a write passes unchanged. Words that arrive while ``rg_rst_n`` is low are dropped and
``rg_out_valid`` stays low.

Registers
~~~~~~~~~

All writable registers form the write set. Values are f24 in bits 23:0 unless the table gives fields. Every register
resets to zero.

============== ============ =============================================================================
Address        Name         Content
============== ============ =============================================================================
16y+0          rs           series resistance of a substring of module type y (y = 0 to 7), ohm
16y+1          gsh          shunt conductance of a substring, S, at least 2^-10 S (see below)
16y+2          scale0       photocurrent scale of substring 0 of each module
16y+3          scale1       photocurrent scale of substring 1
16y+4          scale2       photocurrent scale of substring 2
16y+5          vmax         ceiling of a substring's start voltage, V
16y+6          p0           photocurrent per irradiance at the reference temperature, A per W/m2
16y+7          p1           temperature coefficient of p0, A per W/m2 per K
16y+8          kb           exponent slope times temperature (b = kb / T), K/V
16y+9          c0           log2 of the saturation current at the reference temperature
16y+10         c1           temperature coefficient of c, 1/K
0x080+s        string       string s (s = 0 to 31): bit 0 enable, bits 3:1 module type.
                            String s is string s mod 4 of input s/4.
0x0A0          inputs       bits 7:0: input enables
0x0A1          imax         ceiling of a string current, A
0x0A2          dimax        bound on one Newton step of a string current, A
0x0A3          gceil        conductance reported by a string whose substrings are all bypassed, S
0x0A4          wstep        rise of the interpolation weight per step
0x0A5          tdef         module temperature used until two frames are valid, K
0x0A6          tmin         lower clamp of the interpolated temperature, K
0x0A7          tmax         upper clamp of the interpolated temperature, K
0x0A8          tref         reference temperature of the type laws, K
0x100+a        held         read only: the held set, in the write set's layout
0x200          status       read only, bits below
============== ============ =============================================================================

The solver is specified for a gsh of at least 2^-10 S, a module shunt resistance of up to about 3 kohm. With a smaller
or zero gsh a substring's knee is so sharp that a partially shaded string may not settle within eight steps, and at
2^-12 S a refresh of unchanged terms can already delay it by a step. Such a value is accepted and used as written, and
the results are then outside this specification.

===== ============== ==================================================================================
Bit   Name           Meaning
===== ============== ==================================================================================
0     pending        a configuration transfer is in progress: set from an accepted commit until the core has
                     acknowledged it and its handshake has come to rest, and while the core loads the held
                     set, so also during every initialization; a commit is refused while it is set
1     refused        a commit was refused; cleared by the next accepted commit
2     frame_late     the weight reached one before the next frame was ready; cleared when a transfer ends
3     frame_error    a short or long frame was discarded; cleared when a transfer ends
4     ready          the core has finished its initialization
5     two_frames     the previous and the current frame are both valid
6     step_late      a request was accepted more than 600 and fewer than 1,024 cycles after the previous
                     accepted request; cleared when a transfer ends
===== ============== ==================================================================================

Late step flag
~~~~~~~~~~~~~~

``step_late`` reports that a running engine's step boundary came late. Let N be the number of ``clk``
cycles between two accepting edges of ``lk_in_*``. The flag is set at the second edge when 600 < N < 1,024, whatever held
the request back (the host or ``lk_out_ready``). Below 600 no request is accepted, and the window ends at 1,023 cycles,
so a request after a longer pause is not late. A transfer applied at once never makes a request late, since it starts
only when the link has been idle for 1,024 cycles. The flag is a core register, like ``frame_late``, and reaches
the ring through the same two-flop synchronizer, so a status read shows a change at most four ``rg_clk`` cycles after it,
one of them for a first stage that misses the change.

A transfer ends when the last input has been switched or when a transfer applied at once has finished, before the core
acknowledges it. A transfer switched input by input ends 583 cycles after the request of the step in which input 7 is
switched. A transfer applied at once ends in the cycle before ``lk_in_ready`` rises again, or, while the last result is
still held, before it rises once the result is taken. The ring sees the end no
later than the acknowledgement, so a status read that shows ``pending`` low after a transfer also shows ``step_late`` clear,
unless a late request was accepted after the transfer ended.

================================================================ =========================================================
Case                                                             ``step_late``
================================================================ =========================================================
request accepted 600 cycles after the previous one               not set
601 cycles                                                       set
1,023 cycles                                                     set
1,024 cycles or more                                             not set, the window ends at 1,023
first request after ``rst_n``                                    not set
first request after a transfer applied at once                   not set, since a transfer is applied at once only after
                                                                 1,024 idle cycles
request held off by ``lk_out_ready`` low, accepted 601 to 1,023  set
cycles after the previous one
late request accepted in the cycle in which a transfer ends      set: the late request wins over the end of the transfer.
                                                                 Neither kind of transfer can end in a cycle that accepts a
                                                                 request, so the ports never show this case
``rst_n`` alone                                                  cleared, and the next request is the first after reset
``rg_rst_n`` alone                                               kept, as every core flag is
================================================================ =========================================================

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A commit copies the write set into the held set in one ``rg_clk`` cycle and requests a transfer to the core. A commit is
refused, and sets ``refused``, exactly when a status read would show ``pending`` set or ``ready`` clear in the cycle that
takes its header. Once a read shows ``pending`` clear and ``ready`` set, only a commit or a reset can change either, so
a commit right behind that read is accepted. ``pending`` stays set for a few ``rg_clk`` cycles after the
acknowledgement, and is set while the core initializes. The held set never changes while the core may read it.

The core decides on a commit 68 to 70 ``clk`` cycles after the ``rg_clk`` edge that takes its header (about 69),
applying it at once if no request was accepted in the 1,024 cycles before that decision; a ring reset in that time
delays the decision until the reset ends. The core takes a transfer in one of two ways:

* When the engine is idle, that is when no request has been accepted in the last 1,024 cycles or since reset, the transfer
  is applied at once: ``lk_in_ready`` stays low while all eight inputs are refreshed and reconfigured (at most 760 cycles),
  and the core then acknowledges.
* Otherwise the inputs are switched one per step. A transfer first seen by the core in step n reconfigures input u in the
  gap of step n+u+1, and input u uses its new configuration from step n+u+2. Each input refreshed in its gap gets its
  operating-point terms from the new type parameters, while inputs not yet switched keep the old ones. The acknowledgement
  follows the switch of input 7, so the real-time step holds during a commit.
* A request taken at the edge where an apply at once starts turns the transfer into one that goes input by input. If one
  or more inputs had already switched, the next input switches in the gap of that request's own step; if none had,
  input 0 switches in the gap of the step after it, and the inputs follow one per step.

An input is cold-started (string currents and substring states cleared) when it changes from disabled to enabled, or when
the enable or type of any of its strings changes. Other parameter changes keep the warm start.

Resets
------

=================== ==================================================================================================
Reset               Effect
=================== ==================================================================================================
``rst_n`` alone     The core resets: link, Norton sum, frame slots and flags, feeder, tiles. The ring is untouched.
                    After ``rst_n`` rises the core loads the held set from the ring (commits are refused meanwhile),
                    refreshes and cold-starts all eight inputs, and raises ``lk_in_ready``.
``rg_rst_n`` alone  The ring node, the write set and ``refused`` reset. The held set is kept if ``pending`` is set in
                    the ``rg_clk`` cycle in which the reset begins, and the transfer in progress completes;
                    otherwise the held set resets too. The core keeps its configuration.
both                Everything resets, and the core loads the held set of zeros, so every input is disabled.
=================== ==================================================================================================

``rst_n`` must be held low for at least 32 ``clk`` cycles and ``rg_rst_n`` for at least 4 ``rg_clk`` cycles. While a
reset acts, the ports behind it accept nothing: ``lk_in_ready`` and ``lk_out_valid`` are low while ``rst_n`` is low,
``fs_tready`` is low from the first rising edge of ``clk`` at which ``rst_n`` is low until initialization ends, and
``rg_out_valid`` is low from the first rising edge of ``rg_clk`` at which ``rg_rst_n`` is low, so a word taken at the
edge before still leaves. A frame beat taken at that first edge is dropped with its frame,
because the frame store's own reset acts one cycle later.

Where requests meet
-------------------

=================================================== ===============================================================
Case                                                Outcome
=================================================== ===============================================================
stream writer and feeder on one frame memory        the feeder reads; the beat waits with ``fs_tready`` low
frame completes in the cycle of a step boundary     it becomes current at the following boundary
ring write and commit                               packets are serial, so a write is in the held set only if
                                                    its packet ended before the commit's header
commit while a transfer is pending                  refused, ``refused`` set, held set unchanged
commit against a running step                       applied input by input from the next step, as above
request while a transfer is applied at once         waits for ``lk_in_ready``
``rst_n`` during a transfer                         the core forgets it; the ring keeps ``pending`` until the core,
                                                    after its reset, has loaded the held set and acknowledged
``rg_rst_n`` during a transfer                      the transfer completes with the held set unchanged
=================================================== ===============================================================
