Specification of pv_engine
==========================

``pv_engine`` is the solar-array model of a power-electronics hardware-in-the-loop simulator. Every simulation step of
500 ns (600 cycles of the 1.2 GHz core clock) the converter solver sends the voltages of eight DC inputs, and the engine
returns for each input the array current and its incremental conductance. Each input is four parallel strings of 20
modules, and each module is three cell substrings, each with its own bypass diode: 32 strings, 640 modules and 1,920
substrings in all. Eight identical solver tiles (``pv_tile``), one per input, are hardened once and placed eight times. The
top level holds the link, the Norton sum, the frame store, the feeder and the register ring. The ports, registers and
protocols are in :doc:`interface`, the number formats and operators in :doc:`arithmetic`.

Solver
------

For each string the unknowns are the string current I and the 60 substring voltages V. Each iteration is one Newton step on
the string's bordered system (60 substring equations and the string equation sum(V) = Vin), with the substring corrections
applied at the start of the next iteration. Every step runs exactly four iterations, warm-started from the last step's
voltages, slopes and currents.

The order of the float operations below is part of the specification. The reference model follows it, and the RTL must
neither reassociate nor fuse any of them. ``+``, ``-`` and ``*`` are the rounded f24 operators, ``exp2`` and ``recip`` the
table operators, and clamps and comparisons are exact.

Substring step
~~~~~~~~~~~~~~

Substring s (0 to 59) of string k belongs to module s/3 of the string and uses the type's photocurrent scale s mod 3. Its
stored start voltage V0 and slope r0 are those written back by the last iteration, or zero while the string is cold. I and
dI are the string's current and its last change. Rs, Gsh, vmax and the scale come from the string's tile configuration,
and Iph, b and c = -\|c\| from the module's operating-point word.

==== ================================== =================================================================
Step Operation                          Note
==== ================================== =================================================================
1    t1 = r0 * dI
2    v = V0 - t1                        start correction along the string's last change
3    V = min(min(max(v, 0), vmax), C)   C is the start ceiling below, start_zero when V is zero
4    t2 = I * Rs
5    Vj = V + t2                        junction voltage
6    t3 = b * Vj
7    x = t3 - \|c\|
8    E = exp2(x)                        diode term
9    Ip = Iph * scale
10   t4 = Gsh * Vj
11   t5 = Ip - t4
12   Id = t5 - E                        substring current at V
13   bl = b * LN2                       LN2 is ln 2 rounded to f24
14   t6 = E * bl
15   g = t6 + Gsh                       conductance
16   e = Id - I                         residual
17   rg = recip(g)
18   t7 = e * rg
19   Vn = V + t7                        local Newton step
20   rn = rg + Rs                       slope, exactly -dVn/dI
21   bypass = start_zero and Vn < 0     then Vo = 0 and ro = 0, else Vo = Vn and ro = rn
==== ================================== =================================================================

The lane writes Vo and ro back in the narrow state forms of :doc:`arithmetic` as the next start value and slope. The
accumulation below uses the full f24 values.

The ideal bypass diode is modelled by step 21: a substring that starts at zero and whose step stays below zero is bypassed.
Every other substring contributes its unclamped Vn and rn, so the string update sees the full linear model. The ceiling
vmax keeps a substring from starting far above its open-circuit voltage, where E and g would saturate and recip(g) would
flush to zero, so a Newton overshoot (for example a cold start at 600 V) cannot stick.

Start ceiling
~~~~~~~~~~~~~

The ceiling vmax lies above the open-circuit voltage of the coldest and brightest substring, far above the solution of a
shaded one, which would then creep down by about one thermal voltage an iteration. The start ceiling C caps the start at
the lower of the junction voltages at which the diode alone carries the available current, Vj = (log2(Ip - I) + \|c\|) /
b, and at which the shunt alone carries it, Vj = (Ip - I) / Gsh, less t2. Above either voltage E + Gsh Vj exceeds Ip - I,
so Id is below I and the substring's solution cannot lie there. The shunt's bound matters for a substring just below its
photocurrent, whose solution lies on the shunt line far below the diode's knee.

C is computed in fixed point, and the steps below define it bit for bit. Below, fix(a, f, w) is floor(a x 2^f) for a positive a and 0 for a zero or
negative a, saturated at 2^w - 1.

==== ===================================================== =====================================================
Step Operation                                             Note
==== ===================================================== =====================================================
1    A = fix(Ip, 12, 17) - fix(I, 12, 17) + W, at most     available current, in units of 2^-12 A, with W =
     2^17 - 1                                              4,096 (1 A) in iteration 0 of a fresh step and 0
                                                           otherwise
2    n is the position of the leading one of A, and m the  the linear-mantissa log2 of A is n - 12 + m / 256
     8 bits below it, with zeros where A has fewer
3    L = 256 (n - 12) + m + 32 + fix(\|c\|, 8, 15)         in units of 2^-8
4    J = floor(L x R / 2^(e - 117)) if L > 0, else 0       in units of 2^-10 V, e is the exponent field of b
5    S = floor((A + 1) x G / 2^(g - 113)) + 1              the shunt's junction, where Gsh is positive and its
                                                           exponent field g is 113 (2^-14 S) or more
6    J = min(J, S) where S applies
7    C = max(J - fix(t2, 10, 16), 0) x 2^-10               exact in f24, at most 16 significant bits
==== ===================================================== =====================================================

R is entry i of a table of 64, 2^18 / (64 + i) rounded up (2,065 to 4,096), where i is bits 14:9 of b, and G the entry
of the same table for bits 14:9 of Gsh. A + 1 and the added 1 keep S above the voltage it stands for. The table is
written by ``model/gen_tables.py`` as ``pv_start_ceiling_table``. The bias of 32 (1/8) covers the largest error of the
linear mantissa (0.0861) and the truncations of \|c\| and the product, and the rounding of R is upward, so that C is
not below the voltage it stands for. The truncation of Ip and I to A is not covered where A is small: with A under
about 38 and Gsh below 2^-13 S, where the shunt's bound is weak or absent, C can lie up to 0.4 V below the substring's
solution (design review P6).

Iteration 0 of a fresh step (see the string update) widens the available current by 1 A. After new terms the string's
current can lie far from the new solution. After a fall of the photocurrent it lies above the solution, Ip - I is then
small, and C would hold the substrings near their knee low on the shunt line, which understates SV and overstates SR
for several iterations. With no ceiling at all in that iteration, a substring that was still settling could start far
above its solution and throw the string's current amperes off, so the ceiling is widened rather than dropped. The
widened ceiling lets the substrings start higher, so that iteration takes no low bound (string update, step 7).

There is no ceiling, and V keeps its clamp, when A is not positive, when Ip is positive and 32 A or more, when the
exponent field of \|c\| is 134 or more (128 and above), when b is zero or its exponent field is below 121 (2^-6), or when
J is 2^16 or more (64 V) after step 6. The signs of b and \|c\| are not read. A ceiling of zero makes the start zero, so the
substring can be bypassed in step 21.

The lane also reports vn_over, set where fix(Ip, 12, 17) is not above fix(I, 12, 17), with Ip of 32 A or more taken as
2^17 - 1, or where the min with C lowered the start (V above C). In the first case the substring has yet to fall to its
bypass; in the second it starts above its solution, and one Newton step of the diode's characteristic from above lands
between the solution and the start, which can leave it volts above the solution where the ceiling lies far above (the
shunt and the diode sharing Ip - I). Either way a Vn above zero can overstate the substring's voltage by far more than a
substring that starts near its solution does, so the string update takes no low bound from that iteration.

``pv_lane`` computes C in ``pv_start_ceiling``, beside the start correction. Ip and t2 leave their multipliers at stage
3, I is read from the lane's string context, and \|c\|, b and t2 are taken from their delay lines at the stage that
needs them. The tile's operand registers and the lane's delay lines hold b and \|c\| in the operating-point form, and
each tap widens them to f24 as ``pv_op_to_f24`` does. The term \|c\| of step 7 is widened a stage early and registered
as f24, to keep the conversion out of the adder's first stage. The min with C takes the stage after the vmax clamp,
which makes the lane 42 stages long. Stages are numbered by the registers they load, counted from the lane's input
registers.

===== ================================================================================================
Stage Work
===== ================================================================================================
4     A, held at zero where Ip is out of range or A is not positive
5     n, m, fix(\|c\|) and L, and the range of \|c\|; S, with Gsh read from the string context
6     L x R shifted by the exponent of b, and the ranges of b and J
7     the lower of J and S less fix(t2) as f24, or ``F24_MAX`` where there is no ceiling, which the min leaves
      unchanged. The vmax clamp of v loads in the same stage.
8     V = min(V, C) and start_zero
===== ================================================================================================

Accumulation
~~~~~~~~~~~~

With two lanes, lane l takes substrings 2q+l in issue order q = 0 to 29. Each lane keeps exactly four partial sums of Vo and
four of ro, where issue q adds into partial sum q mod 4, each starting at +0. A lane's sum is
(P0 + P1) + (P2 + P3), and the string's sum SV is lane 0's plus lane 1's. SR is formed alike. Because the assignment
follows the issue count, each partial sum is used again four cycles later, whatever the adder's depth up to four, and an
adder of fewer stages is padded, so retiming changes no result bit.

Each lane also keeps the substring with the largest Id. A later substring replaces the held one only if its Id is strictly
greater. Lane 1's holder replaces lane 0's if its Id is greater, or equal with a lower substring index. (Vu, ru) are the
unclamped Vn and rn of the holder.

In an iteration, a substring left bypass when it has start_zero and Vn > 0, and it fell when it has no start_zero and
Vn < 0.

String update
~~~~~~~~~~~~~

==== ==================================================================================================
Step Operation
==== ==================================================================================================
1    Vin = max(step voltage, 0)
2    if SR is zero: num = Vu - Vin and den = ru, else num = SV - Vin and den = SR
3    d = num * recip(den)
4    d = min(max(d, -dimax), dimax)
5    S = I + d, In = min(max(S, 0), imax)
6    in iteration 0: low is cleared if the step is fresh or Vin > Vp, high is cleared if the step is fresh or
     Vin < Vp, then Vp = Vin
7    if SV > Vin: low = I, where no substring withholds the low bound, the iteration is not iteration 0 of a fresh
     step, and low is clear or I > low
8    if SV <= Vin: high = I, where no substring of the iteration fell and high is clear or high > I
9    if In > I: In = (I + high) * 0.5, where high is set, high > I and high <= In, and In = high where that
     value equals I,
     otherwise In = (I + low) * 0.5, where low is set, I > low and In <= low, and In = low where that value
     equals I,
     otherwise, where S = I, In = I, I > 0 and d is not zero, In is the next f24 value above I if d > 0 and
     imax > I, or the next below I (+0 below the smallest normal) if d < 0
10   dI = In - I, then I = In, and the string is no longer cold
11   after iteration 3 the string reports I and the conductance recip(SR), or gceil when SR is zero
==== ==================================================================================================

SR is zero only when every substring is bypassed. The plan's first rule for that case, setting I to the largest
photocurrent, never read Vin, so a string bypassed at Vin = 0 stayed at that current when Vin rose above the open-circuit
voltage. Step 2 instead takes the Newton step of the substring that will leave bypass first, so the string follows Vin. A
disabled string still runs and reports +0 and +0. A cold start sets I and dI to +0 and marks the string cold, so its first
iteration starts every substring from zero without reading the state memory. Reset leaves every string cold.

A step is fresh when the tile's operating-point memory was written after the start of the tile's last step, so that
every step after a refresh, an initialization or an applied configuration is fresh. The tile takes the flag at the
start of each step. Vp is the string's Vin at its last iteration
0. Reset and a cold start clear both bounds.

Low is the highest current at which SV lay above Vin and high the lowest at which it did not, so the solution lies
between them. A Newton step that would reach or pass the bound on its side goes halfway to it instead, which keeps a
partially shaded string from cycling around its solution. The bounds hold across steps, because at a low Vin a shaded
string can set a bound in only one or two iterations of a step, and the last iteration of the next step must not jump
by dimax past the bracket. A rise of Vin moves the solution to a lower current, so low no longer holds, and a fall moves
it to a higher current, so high no longer holds. New terms move it either way. Where a bound lies within an ulp of I,
the halfway point rounds back to I, and I moves to the bound instead.

SV sums one Newton step of each substring from its start. For the diode's concave characteristic that step lands at or
above the substring's solution from either side, so SV at or below Vin shows that the solution lies at or below I,
while SV above Vin shows the opposite only where no substring can lie far above its solution. A low bound above the
solution turns every later step towards the solution into a halving towards the bound, so I closes on it over about
log2(distance / ulp) iterations and passes it only when equal to it, and since the bounds hold across steps, such a
bound can hold a string off its solution for several steps. The low bound is therefore withheld where a substring or
the iteration is known to overstate SV by far more than usual:

- a substring started at zero and its Vn is above zero: it left bypass and lands on the shunt line;
- a substring has vn_over and its Vn is above zero: its current lies above its photocurrent, or its start was lowered
  to the ceiling, which lies above its solution;
- the iteration is iteration 0 of a fresh step, whose widened ceiling lets every substring near its knee start higher.

A smaller overstatement, from substrings that start below their ceilings, can still set a low bound slightly above the
solution; I then closes on the bound by halving and passes it from there. A substring fell when it did not start at zero
and its Vn is below zero, which lands it far below. A bound is an earlier value of I, so it is negative when imax was.

Near a bypass knee SR can hold the shunt slope of several substrings, and d can then fall below half an ulp of I, so
that I + d rounds back to I short of the solution. The last rule of step 9 moves I by one ulp in the direction of d
instead, so the string walks past the knee. At a settled solution it can leave I alternating between two neighbouring
values, which are within tolerance.

Norton sum
~~~~~~~~~~

Per input, the currents of strings 0, 1, 2 and 3 are added in that order starting from +0, and the conductances alike. A
disabled string reports +0, which leaves the sum unchanged, and a disabled input returns +0 and +0.

Schedule
--------

A tile works on one string at a time, both lanes on the same string. A string takes 30 cycles, an iteration of the four
strings 120 cycles, and a step 480 cycles of lane work. Iteration j of string k issues in cycles 120j + 30k to
120j + 30k + 29 after the tile's start. The string's next iteration starts 120 cycles after the last one started, so its
update must be back within 90 cycles of its last issue. The lane pipeline and the string unit's tail share that window,
and the string-unit loop cannot be pipelined deeper.

The latency budget from the accepting edge to the result register is 590 cycles. The figures below are those of the
RTL, and the total is the testbench's ``latency_cycles``:

=================================== ======= ==========================================================
Item                                Cycles  Note
=================================== ======= ==========================================================
request register to tile port       3       centre register, band register, tile port register
state and operating-point read      5       register-file input register, macro read, output and
                                            lane operand registers
lane work                           480     four iterations of four strings of 30 cycles
lane pipeline                       42
string tail                         33      reduction, recip, multiply, clamps, bounds and update
result path and Norton sum          17      band register, shared adders, result register
total                               580
=================================== ======= ==========================================================

The string loop closes with 12 cycles to spare: the updated current of a string is ready 42 + 36 cycles after its
last issue, and its next iteration issues 90 cycles after that issue.


Operating-point terms
---------------------

The feeder turns each module's irradiance G and temperature T into the three terms that the lanes read. It interpolates
between the previous frame (A) and the current frame (B) with the weight w, in this order:

==== ==========================================================================================================
Step Operation
==== ==========================================================================================================
1    with two valid frames G = max(GA + w * (GB - GA), 0) and T = min(max(TA + w * (TB - TA), tmin), tmax),
     otherwise G = 0 and T = tdef
2    dT = T - tref
3    Iph = max(G * (p0 + p1 * dT), 0)
4    b = kb * recip(T)
5    c = min(c0 + c1 * dT, 0), stored as its magnitude
==== ==========================================================================================================

The three terms are stored in the 21-bit operating-point form, one module per 64-bit word. The saturation current is
modelled by a linear law in log2, which stays within a few percent of the full law over the clamped temperature range,
and b falls as 1/T.

The weight w restarts at zero when a frame becomes current at a step boundary. At every other boundary
w = min(w + wstep, 1), and the flag ``frame_late`` is set at every such boundary at which w + wstep is one or more. In
the gap of step n the feeder refreshes one input: the next input of a configuration transfer in progress, or else
input n mod 8 if it is enabled. The gap's frame reads start at step cycle 469 and its writes to the tile at cycle 500,
after the lanes have finished reading. The gap of the step in which a transfer is seen still refreshes input n mod 8, if
it is enabled, with the old parameters; from the next gap on, inputs not yet switched are not refreshed until the
transfer ends. Every iteration of a step therefore sees one version of the terms, and an enabled input's terms are
refreshed every eight steps (4 us). After ``rst_n`` the core loads the held set and
refreshes all eight inputs (640 cycles) before ``lk_in_ready`` first rises.

Memories
--------

============================= ==================== ====== ===========================================================
Memory                        Macro                Count  Content
============================= ==================== ====== ===========================================================
frame store                   fakeram_256x64       8      input t's 80 modules in three slots of 40 words
substring state               fakeregfile_128x64   8      word 30k+q: substrings 60k+2q and 60k+2q+1, V0 and r0 each
operating-point terms         fakeregfile_128x64   8      word m: Iph, b and \|c\| of module m
============================= ==================== ====== ===========================================================

Word w = 40 x slot + i of frame memory t holds modules 2i and 2i+1 of input t in the frame stream's beat layout. A state
word holds, from bit 0, V0 and r0 of lane 0 (17 and 15 bits) and then V0 and r0 of lane 1. An operating-point word holds
Iph in bits 20:0, b in bits 41:21 and \|c\| in bits 62:42. Each memory sits behind a wrapper (``pv_sram_frame``,
``pv_rf_tile``) that gates its clock pins from the registered access enables, so an idle memory draws no clock power.

Clocks and resets
-----------------

The core clock ``clk`` (1.2 GHz) and the ring clock ``rg_clk`` (100 MHz) are asynchronous. The only crossings are the
configuration handshake levels (request and load acknowledgement from the ring, acknowledgement and load request back) and
the status flags, each through the two-flop synchronizer wrapper ``pv_sync``, and the held set, which the core reads as
qualified data while the request is held. Resets are synchronous in each domain. A synchronous reset cannot pass a closed
clock gate, so every gate enable is forced on while its domain's reset is low, and the tile's port registers and root gate
enable register run on the ungated clock. The minimum reset lengths (32 ``clk`` cycles for ``rst_n``, 4 ``rg_clk`` cycles
for ``rg_rst_n``) cover the reset pipeline to the farthest tile and the clearing of every pipeline valid chain.

Reset test plan
~~~~~~~~~~~~~~~

The bench runs of :doc:`model` and two scripts cover the resets as follows. Every run resets at the minimum
lengths, and in every run the bench checks that ``lk_in_ready``, ``lk_out_valid`` and ``fs_tready`` are low while
``rst_n`` is low, ``lk_in_ready`` and ``fs_tready`` for 640 cycles after it rises, and ``rg_out_valid`` while
``rg_rst_n`` is low.

================================================== ==========================================================
Case                                               Covered by
================================================== ==========================================================
``rst_n`` alone in mid-traffic                     ``reset_core``: a step in flight, a frame waiting, a frame
                                                   and a request offered, a packet passing through the ring
``rg_rst_n`` alone in mid-traffic                  ``reset_ring``: a step in flight, a pending transfer, a
                                                   write packet cut by the reset
both in mid-traffic                                ``reset_both``
request offered in the first cycle after           ``reset_core``, ``reset_both``: offered through the reset,
``rst_n`` ends                                     accepted only after the initialization
frame beat offered in the first cycle after        ``reset_core``, ``reset_both``: the queued frame stays
``rst_n`` ends                                     offered, taken only after the initialization
ring write in the first cycle after ``rg_rst_n``   ``reset_ring``, ``reset_both``
ends
no transfer accepted during a reset                every run (port checks); ``reset_core``, ``reset_ring``
                                                   and ``reset_both`` offer requests, beats and ring words
                                                   during the reset, and read back the register that the
                                                   dropped ring words address
each reset alone at its minimum length             ``reset_core`` (32), ``reset_ring`` (4), ``reset_cross``
both together at their minimum lengths             ``reset_both`` (``reset both 32 4``), ``reset_cross``
from a random start state                          ``scripts/reset_random.py``: ``reset_core``,
                                                   ``reset_ring``, ``reset_both`` and ``reset_cross`` with
                                                   ``pv_engine`` drawn at random (three seeds) and all ones,
                                                   and ``reset_cross_full`` once; ``scripts/reset_x.py``
                                                   from an unknown state, for the control outputs
each reset in each cycle of a commit's transfer    ``reset_cross``: every cycle around each handshake level
between the clocks                                 change and a stride between; ``reset_cross_full`` (run by
                                                   ``scripts/reset_random.py``): every cycle; the transfer
                                                   bench of ``tests/unit/run_config_units.py`` at unit level
``rg_rst_n`` alone across the end of an            the transfer bench's ``init_ring_reset_case``: ``rst_n``
initialization, at every ``clk`` phase of a ring   moved by one ``clk`` cycle over two ring periods at 97,
period                                             100 and 103 MHz, held set kept; its monitor that the ring
                                                   never sees the core in reset outside ``rst_n``
a commit right behind a status read, across the    the ring bench's read and commit pairs across each level
clear of ``pending`` after a transfer or an        change; the transfer bench's ``status_poll_case``, at
initialization                                     once and input by input, from each ring cycle of the pair
================================================== ==========================================================

The plan leaves these gaps. A reset shorter than its minimum but longer than 16 ``clk`` or 3 ``rg_clk`` cycles still
passes every run, so the minimum lengths carry margin that no test measures. ``reset_cross`` sweeps only transfers that
are applied at once, and between the handshake windows only every 50th ``clk`` or 6th ``rg_clk`` cycle. The ring sweep
cannot read the held set back, because whether it survives a ring reset depends on the cycle. The random start is drawn
at power-up only, and no run resets the core while a frame is half sent.

Scan is full scan: mux-scan flops are swapped in after the floorplan and stitched by location, with ``clk`` and ``rg_clk``
chains kept apart and no chain ending on a synchronizer's first stage. The top's own chains stripe the whole row, while
their pins stand together at the south edge of the hub, so once the stitched netlist is placed each of them takes the
hub registers nearest its pins as its first and last flop. A scan port's register then shares the clock of the other
port registers, and no chain ends on a band register in a strip. Clock gates use the kit's ICG with its test enable
tied to ``scan_en``. Datapath registers load only when their stage is valid, which gates their clocks and isolates the
multiplier operands.

Sizing parameter
----------------

``LANES`` is the number of lanes per tile. Two lanes give the 480-cycle step that fits the 600-cycle step. One lane needs
960 cycles (a 1 us step), and three would need three substrings in one state word, which holds two. ``pv_tile`` therefore
accepts only ``LANES = 2`` and stops elaboration otherwise.

Size
----

The first synthesis at full size (slow corner, 1.2 GHz, registers kept, clock gates inferred) gave these counts:

============ ========= ======== ============ ============================================================
Level        Cells     Flops    Area (um2)   Note
============ ========= ======== ============ ============================================================
pv_tile      67,113    16,079   10,724       both register files included (562 um2); 2,709 clock gates
pv_engine    49,433    14,530   13,447       own cells, with the eight frame memories (5,504 um2)
============ ========= ======== ============ ============================================================

Both levels lie well above the requirement's estimates (37,000 cells a tile, 25,000 at the top), though inside the
planned ceilings of 74,000 and 50,000. In a tile, each lane maps to about 25,000 cells: the arithmetic units alone are
about 17,800 (a multiplier is about 1,100 cells, exp2 2,400, the reciprocal 1,600), and the pipeline registers that
carry operands across the 41 stages are most of the rest. The string unit is about 12,500 cells. At the top, the ring's
write and held sets hold about 4,900 flops, and the feeder about 18,500 cells. The design is neither padded nor cut
to reach the estimate.

``LANES`` is 2. With one lane the step would take 960 cycles of lane work, beyond the 600-cycle step, and three lanes
would need three substrings in one state word. Two lanes therefore come nearest the requirement's size within the step.

Outline
~~~~~~~

The outline of each level follows from its synthesized cells and its utilization target. Every flop is counted at the
size of its scan twin (``SDFHx1``, 0.365 um2), since the scan swap follows the floorplan, and the cells are grown by the
factor that the clock tree, buffering and timing repair were seen to add at that level.

Utilization is the area of a level's standard cells, well taps included and fill and decap cells excluded, over the
core area left for standard cells: the core less the tiles, the memories and the keep-out around each of them. Other
placement blockages are not taken off, so a blocked part of a band counts as free. The floorplan check measures it on
the placed layout and passes it within 3 points of the target.

================================ ===================================================== ===============
Item                             Derivation                                            Result
================================ ===================================================== ===============
tile cells                       synthesized cells with scan flops (12,450 um2),       12,699 um2
                                 grown by 1.02
tile core for cells              12,699 / 0.68                                         18,675 um2
tile macros                      two register files with 2.16 um keep-outs             962 um2
tile core                        19,637 um2 at a height of 1.80 times the width,       104.49 x 187.92 um
                                 in whole rows and sites
tile die                         core and 1.08 um on each side                         106.65 x 190.08 um
tile die area                                                                          20,272 um2
top cells                        own cells with scan flops, grown by 1.14              10,693 um2
top core for cells               10,693 / 0.62                                         17,247 um2
top core height                  tile of 190.08 um, and on each side a keep-out of     194.40 um
                                 1.08 um and a strip of four rows (1.08 um)
tile row                         8 tiles of 106.65 um, six channels of 2.16 um, the    870.48 um
                                 keep-outs at the row's ends and at the hub
memory columns                   two columns of four upright memories (42.0 um,        6,670 um2
                                 2.16 um apart), each with a 1.08 um keep-out:
                                 18.88 x 176.64 um
hub width                        (17,247 + 6,670 - 870.48 x 2 x 1.08) / 194.40, in     113.40 um
                                 pairs of sites
top core                         tile row and hub                                      983.88 x 194.40 um
top die                          core and 1.08 um on each side                         986.04 x 196.56 um
top die area                                                                           193,816 um2
================================ ===================================================== ===============

The block's aspect is 5.02:1. Eight tiles side by side set the block's width and one tile most of its height, so the
tile's aspect sets the block's, and the tile is 1.80 times as tall as it is wide for that reason. At the plan's first
proportions (1.30, a tile of 119.8 x 155.0 um) the same hub gives a block of 1,114.6 x 161.5 um, 6.9:1, and memory
columns only three high.

The top's own logic and the frame memories stand in a hub between tiles 3 and 4 that spans the core's height. Along the
north and south edges a strip of four rows runs the full width. The floorplan check counts the strips as free area, so
the hub's logic places at about 65% for the block to read 62%. The hub is no plain channel, since it holds macros and
logic. The channels between the tiles are 2.16 um, the two keep-outs.

Earlier outlines put the memories and the top's logic in full-width bands north and south of the tile row. Upright
memories need a south band at least 48 um tall, and quarter-turned ones have no pin access (run ``top-09``), so no
banded outline reached the die area goal. The best of them (run ``top-08``, 996.0 x 239.8 um, 238,796 um2) placed the
top at 14.8% by the measure above, and the smallest that the router could reach (run ``top-10``, 215,132 um2) missed
setup by 146 ps or overflowed. Two hub outlines were then built, attempt A with the tile at its first proportions and
attempt B with the taller tile (runs ``top-18`` and ``top-19``).

Floorplan
~~~~~~~~~

The tile row runs west to east, tile t at position t, tiles unturned. Every tile's ``step_*`` and ``res_*`` pins face
the north strip and its ``op_*``, ``cfg_*`` and scan pins the south strip.

============== ==========================================================================================================
Region         Content
============== ==========================================================================================================
hub            ``pv_link``, ``pv_norton`` and the broadcast's centre stage at its north end under the link pins, the
               frame stream's registers at its south end over their pins, and ``pv_frame_store``, ``pv_feeder``,
               ``pv_ring`` and ``pv_cfg`` between them; the eight frame memories in two columns of four at its west and
               east sides
north strip    the broadcast's and the results' band registers of each tile pair, beside the pair, the clock tree's
               north H-tree, and the repeaters of the band wires
south strip    the operating-point and configuration buses' band registers of each pair, beside the pair, the south
               H-tree, and the repeaters of those wires
============== ==========================================================================================================

The frame memories stand upright, the west column mirrored, so that every pin edge faces the logic between the columns.
Each column is centred in the core's height, 81.0 um of logic lies between them, and 4.9 um of rows stay free at each end
of a column. Each memory is moved by whole tracks until its pin edge is at least 1.0 um from the nearest pair of M5
straps, and then by less than a track pitch so that its pins lie on the M4 tracks. Their M4 supply stripes run along the
rows and are joined by M5 straps of their own every 2.7 um.

Inside a tile the two register files stand upright in the south corners, the state file mirrored, with their pins
facing the lanes between them. Each file is moved by whole tracks until its pin edge is at least 1.0 um from the
nearest pair of the tile's M5 straps: in the first layout of the taller tile a strap pair ran 0.53 um inside the
operating-point file's pin edge, and the router left 583 violations at its pins. The tile's pins lie on M5, the step and
result pins in the west and east halves of the north edge with ``clk`` between them, and the configuration, scan and
reset pins in the west half and the operating-point pins in the east half of the south edge.

The band registers of pair p (tiles 2p and 2p+1) are placed by the floorplan script in the strip at the pair's channel,
in name order over the strip's four rows, and held there. The first band hop, from the centre stage in the hub to the
pair's registers, is the longest wire of each bus: 372 um for pair 0 and pair 3 at the outline above, and up to 464 um
for the operating-point and configuration buses, whose centre stages stand in the hub's middle. The second hop ends
within 126 um at the tiles' port registers. Left to the placer, the far pair's registers stayed beside the hub and the
second hop crossed 450 um.

Pins. ``clk`` is at the centre of the north edge with ``rst_n`` beside it. The link's pins are 0.192 um apart in two
halves of 290 pins (55.7 um each), so that every link pin lies over the hub: west of ``clk`` the requests and the results
of inputs 0 and 1 (``lk_out_data[95:0]``), east of it ``lk_out_valid``, ``lk_out_ready`` and the results of inputs 2 to
7, each half in bit order. The frame
stream's pins lie at the middle of the south edge, the ring's east of them and the top's own scan chains west of them,
and each tile's 16 chains lie on the south edge under the tile. Every pin is on M5.

Routing layers. The tiles route signals on M1 to M5 and hold their supply straps on M6. Their abstract obstructs M1 to M5
and leaves M6 open between the straps, which stand in it as the supply pins' shapes, so the top can route east-west over
a tile on M6. The top routes east-west on M2, M4 and M6 in the strips and the hub and on M6 over the tiles, and
north-south on M7 over the tiles and on M3, M5 and M7 in the hub. The largest groups across the row are the
broadcast's 51 bits a pair, the results' 100 bits a pair and the operating-point and configuration buses' 104 bits a
pair, about 510 wires at each side of the hub against about 2,400 M6 tracks over a tile between its supply
straps. Repeaters
stand only in the strips and the hub.

Clock. The root buffer stands under the ``clk`` pin and drives a trunk down the hub, between the memory columns, to a
split at the hub's middle. From the split, trunks of equal length feed a one-dimensional H-tree in each strip, which
halves the row at each level down to a leaf at each tile's centre, so both trees see the same wire from the root and
every tile clock pin the same wire as every other. Each tile's clock pin hangs on its own leaf of the north tree, and
every other register, the hub's included, on the leaf of either tree nearest to it, so the hub's registers and
memories share the four leaves at tiles 3 and 4. A clock gate is placed with its registers, so a gate inferred by
synthesis whose registers lie in several regions (the hub, or a strip beside one tile) gets a twin on the same enables
for each further region. A gate that the RTL instantiates gets no twin.

The tree builder balances the branches below the leaves against the tiles' insertion delay from their timing views,
within its skew bound of 30 ps. It leaves the top's registers about 30 ps ahead of the tiles' registers, which lie
about 271 ps behind the tile's clock pin at the slow corner. The tiles hold 93% of all registers, so flat timing
counts the port budgets from a mean some 30 ps later than the top alone does. The tile's views therefore come with
the mean late arrival of its registers behind the clock pin at each corner. After the tree is built, each leaf that
serves mostly the hub gets a buffer ahead of everything on it but the tile's pin, and further buffers follow while the
tiles' registers are later than the top's by more than half a buffer's delay, with the mean late arrivals at the slow
corner compared. The strips' band registers keep their clock, so the paths between them and the tiles keep their
margins. The port budgets count from the mean clock arrival of the top's registers, and the port registers must lie
within 5% of the period (41.7 ps) of that mean. The builder's own bound of 30 ps holds on placement estimates only, so
the ECO after detailed routing takes each port register of ``clk`` that lies more than 30 ps late on the extracted
wires one buffer up the tree, and a register behind a clock gate takes its gate up instead.

Power. The strips and the hub have M1 and M2 rails under their rows and M5 and M6 straps (0.216 and 0.288 um wide, a
pair every 5.4 um). An M7, M8 and M9 mesh covers the block (M7 straps 0.544 um wide, a VDD and a VSS strap
every 10.08 um, and M8 and M9 straps 1.6 um wide, a VDD and a VSS strap every 5.4 um), and the tiles join it from their M6 supply pins through M7 vias. The eight frame memories (24 mW for
IR analysis) and the top's logic draw their current in the hub, 113.4 um wide, which the mesh crosses with about 12 M7 straps
a net and feeds from the bumps above it. The drop limit of 2.5% a rail is shared as 2.0% for the top's grid and 0.5%
inside a tile. The top is fed at bumps, VDD and VSS each on its own 50 um pitch, each bump modelled as the M9 strap
segments under a 16 um pad. This is an assumption for integration, to be replaced by the chip's bump map.

RTL freeze
----------

The RTL was frozen at commit ``41001b5``. Its last two changes then were asked for by the routed top's timing (run
``top-07``): the request register's clock gates were enabled by ``lk_in_valid`` behind its 330 ps budget (-4.3 ps), and
the ``rst_n`` pin reached ``fs_tready`` on the far edge within one cycle (-114 ps). The ``step_late`` flag was added by
ECO on the frozen top and is now part of the RTL, and so are the repairs of the configuration handshake (``pending``
shows every level that refuses a commit, and the load request falls only after ready has risen), so the top is laid
out again from the RTL.
