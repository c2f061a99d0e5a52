Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the specification, and the test or run that covers it. A second set of cases (S1 to S5) came
later from a reading of the plan and the requirements. A third set (F1 to F6) came from a review of the top's floorplan,
given only the requirements and the specification, when the outline was redrawn for the die area goal. A fourth set (H1
to H8) came from the same kind of review of the hub floorplan, which replaced the banded outline. A fifth set (E1 to
E6) came from a review of release 1.4's ``step_late`` change, given the interface notes, the patches and the ECO script,
which found no fault in the logic: the ECO's gates matched the patched RTL on every counter value and header address,
and the edge cases of the interface notes passed on the RTL and on the ECO's netlist. A sixth set (C1, C2 and P1) came from
host runs at the block's ports against the requirements and the documents: the configuration handshake at varied clock
phases, and partially shaded strings at low Vin. A seventh set (P2 to P4) came from a review of a mend of P1, given the
requirements, the plan and the changed specification, which found these faults in the solver as it stands; its
findings on the mend itself are in the mend's run record. An eighth set (P5 and P6) came from the same kind of review of
the mend that was kept (the start ceiling with the shunt's bound, and the bounds with their filters), worked through the
model on about 1,900 cases. A ninth set (P7 and P8) came from the same kind of review of the second mend (bounds kept
across steps, the fresh step and the lower limit on gsh), given the requirements and the specification and worked
through the model on about 900 cases. P9 came from host runs at the block's ports on the second mend, with shaded
strings moved at every phase of the engine's refresh. A tenth set (P10 and P11) came from the same kind of review of the
mend of P9, worked through the model on about 1,560 runs in nine families (low Vin, 248 and 358 K at the gsh limit,
every module type, jumps between 0 V and open circuit, Vin ramps, irradiance changes every few steps, sunrise and
sunset, bounds above the solution).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A uniform string converged at 500 V sees its photocurrent refreshed by -0.1 A. Bypass was decided on the step at the
       old current, every substring clamped, sum(r) was zero and the current ran to the float limit.
     - high
     - Each iteration is a full Newton step of the bordered system. A substring starts from max(0, V0 - r0 dI) and is
       bypassed only if it starts at zero and its step stays below zero. The state word holds V' and r of two substrings.
     - model sweep (``model/sweep.py``), bench run ``sweep``
   * - O2
     - With one partial sum per adder stage, sum(V') differed by one ulp between a 3-cycle and a 4-cycle adder.
     - medium
     - Exactly four partial sums per lane by issue count, a fixed reduction tree and Norton order 0 to 3.
     - model tests of the summation order at adder depths 1 to 4 and of two lanes at depths 3 and 4, string unit test
   * - L1
     - At Vin = 0 every substring clamps, sum(r) = 0 and recip(0) saturates; one step at -1 mV then traps the current.
     - high
     - Vin clamped at zero, dI bounded by dimax, I held in [0, imax], the all-bypassed rule of the string update, and the
       conductance ceiling gceil.
     - bench run ``limits``
   * - L2
     - Tile 7 ran its first steps on power-up memory contents; an input enabled late used terms never written.
     - high
     - Initialization refreshes every input and cold-starts every string before ``lk_in_ready`` first rises; frame slots
       carry valid flags and default terms stand until two frames are valid; an input enabled or retyped is refreshed and
       cold-started before its next step.
     - bench runs ``ring`` and ``reset_core``, gate simulation from random starts and all ones
   * - L3
     - An input disabled through reset closed its root gate before its reset register saw the reset.
     - high
     - Gate enables are forced on during reset; port registers and the root gate enable run on the ungated clock.
     - four-state simulation after reset, bench run ``ring`` (an input enabled after reset)
   * - L4
     - A commit waiting for a step boundary, with the ring having no ready, never completed at bring-up.
     - high
     - Write set and held set in the ring domain, a four-phase level handshake, application at once when idle.
     - bench runs ``ring`` and ``reset_ring``
   * - L5
     - A late frame drove the interpolation weight above one and the irradiance negative.
     - medium
     - The weight is held at one with the ``frame_late`` flag; irradiance and temperature are clamped.
     - bench run ``frames``
   * - B1
     - The first tile outline left less area per logic cell than arithmetic maps to.
     - high
     - The tile and top outlines are derived from the first synthesis.
     - first synthesis, recorded in the runs table
   * - B2
     - The top's 2.0% drop share fails with one feed point per bump.
     - high
     - Bumps modelled as the M9 strap segments under a 16 um pad, VDD and VSS bumps each on a 50 um pitch, wide M8 and M9
       straps.
     - first IR run on the placed top (``make top-ir``, run ``top-06``: 1.39%), and the top's whole sign-off of
       ``top-08`` (1.29% in the top's grid, 0.33% in the tile's, 1.62% together)
   * - B3
     - The planned datapath counts above the cell estimates.
     - medium
     - The estimates stand; LANES is set from the first synthesis within the step target.
     - first synthesis count, recorded in the specification
   * - B4
     - A utilization that counts macros cannot reach 62% at the top.
     - medium
     - Utilization is standard-cell area over the core left for standard cells, measured by the floorplan check.
     - floorplan check on each placed level
   * - B5
     - Ungated register-file clocks draw 3.2 mW each.
     - medium
     - The memory wrappers gate the clock pins from the registered access enables.
     - idle workload of ``make power-workloads`` on ``top-08`` (idle standard cells 4.5% of full load)
   * - S1
     - A string bypassed at Vin = 0 was set to the largest photocurrent without reading Vin, and stayed there when Vin rose
       above open circuit.
     - high
     - The all-bypassed case takes the Newton step of the substring with the largest Id.
     - model sweep case with every substring bypassed at 0 V and then 900 V, bench run ``limits`` (input 5)
   * - S2
     - A cold start at 600 V overshot to 700 V per substring, where E saturated, 1/g flushed and the string stuck at imax.
     - high
     - The start voltage is clamped to the type's vmax, just above open circuit.
     - model sweep cold-start cases, bench run ``limits`` (input 6, half its modules at 8 A and half at 6 A)
   * - S3
     - A commit under full load needed eight refreshes before one boundary and broke the 600-cycle step.
     - high
     - Under load a transfer switches one input per step, each after its own refresh in the step gap.
     - bench run ``full_load``: a type change of all 32 strings committed inside the sustained block, step_cycles 600
   * - S4
     - A toggle handshake made the outcome of a reset of one domain depend on the parity of earlier commits.
     - high
     - Four-phase level handshakes, and the core always loads the held set after its own reset.
     - bench runs ``reset_core`` (core resets after one and after three commits) and ``reset_ring`` (ring resets
       after two and after three)
   * - S5
     - With two lanes and partial sums by substring index mod 4, each lane used two partial sums, each needed again after two
       cycles inside a four-stage adder.
     - high
     - Partial sums are assigned by the lane's issue count mod 4.
     - model test of two lanes at adder depths 3 and 4, string unit test
   * - F1
     - The port registers hang on leaves balanced to the tiles' insertion delay, about 505 ps from the root, which
       leaves the link outputs 50 to 155 ps and ``fs_tready`` 95 to 200 ps short of their budgets if the budgets count
       from the clock's source.
     - high
     - The port budgets count from the mean clock arrival at each interface's port registers, as the sign-off command's
       port check does, so only the spread of the port registers around that mean (41.7 ps) counts. The specification
       says so under Floorplan.
     - the top's sign-off ``clocks`` and ``slack`` checks (port skew and port budgets)
   * - F2
     - With the south tree's leaves only under the tile pairs, the frame stream's registers at the south centre sit
       126 um from the nearest leaf, and their arrival comes 50 to 120 ps after the north's.
     - high
     - The south trunk ends in one leaf at the centre, beside the frame stream's registers, with the whole south band
       below it. A south H-tree with a leaf under every tile was also tried and lost 54 ps of setup (run ``top-11``).
     - port skew in the top's sign-off of ``top-16`` (within 41.7 ps at every port register)
   * - F3
     - The tiles' origins lie 0 to 36 nm off the top's M5 tracks, so their M5 pins could be entered only through vias
       from M6.
     - medium
     - No change: the tiles stand at the same places as in every routed top, whose detailed routes reached every tile
       pin with no router violation.
     - router violations of runs ``top-08`` and ``top-16`` (0)
   * - F4
     - A memory lifted 0.54 um puts its M4 pins 12 nm off the M4 tracks, half inside its obstruction.
     - medium
     - No change: each memory is moved by less than a track pitch after placement so that its pins lie on the tracks.
     - router violations of runs ``top-08`` and ``top-16`` (0)
   * - F5
     - The synthesis figures give at most 10,263 um2 for the top's cells with scan flops, against the 10,692 um2 of the
       outline table.
     - low
     - No change: the outline's figure is the floorplan script's count on the netlist it reads (flops at their scan
       twin's size, grown by 1.14). Its difference from the synthesis figures was not traced; the placed top measures
       10,491 um2, 2% below it.
     - floorplan check on ``top-08`` and ``top-16``
   * - F6
     - The tiles' supply straps on M6 break "tiles M1 to M5".
     - low
     - No change: M1 to M5 is the tile's signal routing, and the plan puts the tile's supply pins on M6 straps for the
       top's M7 to reach; the tile's limits give M5 as its top routing layer.
     - the tile's sign-off ``routing`` check
   * - H1
     - The hub had no clock leaf of its own. A hub register at mid-height hung on the leaf of tile 3 or 4, 628 um of
       clock wire from the root for a sink 93 um from it, and two neighbouring hub registers on different leaves shared
       only the root buffer, so 5% OCV cost 50 to 75 ps on paths inside the hub and 25 to 40 ps of hold at memory inputs.
     - high
     - Built and withdrawn. A chain of six buffers from the split at the hub's middle to one leaf for the hub
       (run ``top-19`` c) left 300 ps between the gated branches below that leaf, whose 13,000 sinks the tree builder
       did not balance (-61.8 ps after routing). The hub's registers hang on the nearest leaves of either tree, and
       the paths inside the hub meet timing with that pessimism included.
     - slack of runs ``top-19`` c and f
   * - H2
     - The south tree hung on a trunk from the north root, so its leaves saw 186 um more clock wire than the north
       leaves (149 to 224 ps), and its leaves were said to stand under the tiles' clock pins, which are on the north
       edge.
     - medium
     - The root drives a trunk to the split at the hub's middle, and equal trunks from there feed both H-trees, whose
       leaves stand at the tiles' centres.
     - clock tree and slack of run ``top-19`` (c and later)
   * - H3
     - The specification computed no drop for the hub, where the memories draw 38 mA, and named only the memories and
       the hub's logic, not the tiles that the same mesh feeds.
     - medium
     - No change to the grid: the flow's drop estimate on the placed top loads every tile at 103 mW and every memory at
       3 mW at their pins, and sign-off's IR check judges the routed top; the specification now names the hub's current.
     - drop estimate of the placed top, sign-off ``ir`` of the release run
   * - H4
     - The operating-point and configuration buses start in the hub's middle, so their first hop is up to 464 um, not
       the 372 um stated, and the second hop up to 126 um.
     - low
     - The specification gives both figures. No centre stage was added at the hub's south end, since the hop meets
       the cycle by the review's own figures.
     - slack of run ``top-19``
   * - H5
     - With requests west and results east of ``clk``, 386 result pins spread 74 um east, about 77 past the hub's edge
       over tile 4, where their registers cannot stand.
     - low
     - The link's pins form two halves of 290 (55.7 um each): requests and the results of inputs 0 and 1 west, the
       results' handshake and the results of inputs 2 to 7 east.
     - floorplan check of run ``top-19`` (c and later), port budgets in sign-off
   * - H6
     - An M6 strap pair lands in a 1.08 um strip only by the grid's offset.
     - low
     - No change: the strips' M1 and M2 rails reach the mesh through the M5 straps, which cross every strip every
       5.4 um.
     - sign-off ``grid`` and ``ir`` of the release run
   * - H7
     - The tile core of 17,646 um2 at 1.80 gives 99.0 x 178.2 um, not the 99.9 x 179.9 um stated, and the rows at a
       memory column's ends are 4.9 um, not 5.8 um.
     - low
     - The derivation now grows the tile's cells before dividing by the target (17,979 um2 of core), which gives the
       floorplan script's 99.9 x 179.9 um, and the column figure is corrected.
     - floorplan of run ``tile-11``
   * - H8
     - The tile's supply straps on M6 break "tiles M1 to M5", and the mesh's M8 and M9 straps read as 6.4 um of metal
       every 5.4 um.
     - low
     - The straps are as F6 gives. The mesh's figures now read as a VDD and a VSS strap every pitch.
     - the tile's sign-off ``routing`` check
   * - E1
     - A commit while the last result is held applies at once, and lk_in_ready rises only when the result is taken, 721
       cycles after the transfer ended, while the notes put the end in the cycle before lk_in_ready rises.
     - low
     - The notes now give both cases. No other change, since the at-once rule follows the link's idle count.
     - the transfer unit testbench's held-result cases (a commit with the result held, taken during the transfer, at its
       end, and 721 and 2 to 40 cycles after it); two mutations of the link's ready logic fail them (make
       link-mutations). The engine bench does not reach the case, since the model refuses such a commit
   * - E2
     - The notes counted a configuration transfer among what can make a request late, but a transfer applied at once
       starts only after 1,024 idle cycles, and the 1,024-cycle row gave the engine's idle state as the reason.
     - low
     - Wording: a transfer applied at once never makes a request late, and the window ends at 1,023 cycles.
     - bench runs ``ring`` (1,024 cycles and the first request after an at-once transfer)
   * - E3
     - A flag change whose first synchronizer stage misses the first ``rg_clk`` edge reaches a status read on the fourth
       edge, not the third that the notes gave.
     - low
     - The notes now give four ``rg_clk`` cycles. The model already waited 48 ``clk`` cycles, four ring cycles.
     - bench runs ``ring``, ``link_stall`` and ``reset_ring`` (status reads after late requests)
   * - E4
     - The unit notes gave ``core_status`` as four bits, status bits 5 to 2.
     - low
     - The unit notes give the fifth level.
     - the link's and the ring's unit testbenches
   * - E5
     - The ECO's run record counted 64 released nets as routed again, where 39 released nets changed connections and
       45 were rerouted.
     - low
     - The record gives the frozen check's counts.
     - sign-off ``frozen`` of the ECO (nets_rerouted 76)
   * - E6
     - A late request accepted in the cycle in which a transfer ends can't be reached from the ports, so no bench run
       catches a clear that wins over the set.
     - low
     - No change to the design: the set wins, and the notes say the ports never show the case.
     - the link's unit testbench (``run_config_units.py``), which fails on the swapped priority
   * - C1
     - A host polls with a status read and a commit right behind it. The commit of the first pair whose read shows
       ``pending`` clear is refused in the acknowledgement's tail, because ``pending`` showed the request alone while the
       ring refused commits until the core's levels and ``load_grant`` had fallen too.
     - medium
     - Status bit 0 shows every handshake level that refuses a commit, so it also covers the acknowledgement's tail and
       every load of the held set, initialization included.
     - the ring bench's read and commit pairs and the transfer bench's ``status_poll_case`` (both fail on the old
       node); model test ``test_pending_shows_the_initialization``
   * - C2
     - ``rg_rst_n`` alone across the end of an initialization cleared the held set at one ``clk`` phase in twelve: the
       core dropped its load request a cycle before its ready level rose, and a ring edge between took the core to be
       in reset. A later ``rst_n`` then brought the engine up with every input disabled.
     - high
     - The core drops its load request three cycles after its ready level has risen, more than the crossing
       constraint lets the two paths differ, so the ring never sees a running core in reset. One reset rule for the
       host: the held set is kept if ``pending`` is set when the ring reset begins.
     - the transfer bench's ``init_ring_reset_case`` at every ``clk`` phase at 97, 100 and 103 MHz and its monitor of
       the pattern (both fail on the old unit)
   * - P1
     - Four strings of type 6 with modules 0 and 1 at 100 W/m2, settled at 750 V and moved to 100 V, cycle through 14
       iterations between 8.0 and 14 A and never reach the float64 solution of 8.633 A. Substrings far above their
       solution creep down by one thermal voltage an iteration, and those leaving bypass are thrown past the knee on
       the shunt line, so the string sum stays high with a small slope; the current then also swings across bypass
       knees with dimax-bounded steps.
     - high
     - Each start is capped at the start ceiling, the lower of the junction voltages at which the diode alone and the
       shunt alone carry Ip - I, in fixed point. The string update keeps bounds on the current and halves a step that
       would reach one, with no low bound from an iteration in which a substring left bypass or kept a positive voltage
       above its photocurrent (and, since P9, started at its ceiling), and no high bound from one in which a substring
       fell below zero. The bounds are kept
       across steps, low until Vin rises and high until Vin falls, and both until new terms arrive, since at a low Vin
       a shaded string sets a bound in only one or two iterations of a step: four strings of type 2 moved to 36.68 V
       cycled between 9.40 and 10.86 A around 9.969 A while the bounds were cleared at every step. A halfway point
       that rounds back to I takes the bound, so a bound within an ulp of I cannot hold it. The case settles in the
       third step, and 640 random arrays at 5% of open circuit settle within eight steps. Low bounds from an
       overstated SV are the subject of P9.
     - ``model/sweep.py`` (17 shaded cases, 640 arrays at 5% of open circuit, the type 2 case), the model tests of
       both cases, the ``sweep`` bench run's inputs 0 to 3 (fails on the RTL before the mend), the solver benches'
       kept-bound and halfway cases, ``make solver-mutations``
   * - P2
     - Four strings of type 6 at 1000 W/m2 and 248.15 K, settled at 521.9823 V and moved to 520.9823 V, stay at
       8.039062 A against 8.042785 A, 3.72 mA off against a tolerance of 1.33 mA. Twenty substrings hold a start of
       +0.00049 V where the float64 solution has them bypassed; they never start at zero, so they never bypass, and each
       adds 150 ohm to SR. The step is then below half an ulp of I, so I + d rounds back to I.
     - high
     - A nonzero step that leaves I + d at I moves I to the next f24 value in its direction.
     - the model test of the case, the solver bench's steps far below an ulp of I
   * - P3
     - A photocurrent step of 1 A on strings whose substrings have different photocurrents (types 3 and 6, and mixed
       types at 248.15 to 358.15 K) is not within tolerance after four iterations in 19 of 100 uniform cases: types 5,
       2, 6 and 0 at 1000 W/m2, 312.26 K and 163.08 V end 357 mA off, since the Newton step crosses a knee. Each
       settles a step later. The sweep's photocurrent steps use types 0, 2, 5 and 7 at 318.15 K only.
     - medium
     - Open. The start ceiling makes falls on shaded strings slower (P5).
     - no test yet
   * - P4
     - With gsh = 0 a string stays at a fixed error (7.357 A off at 524.2 V). With the first mend of P1, 120 of 320
       random shaded strings with gsh = 0 at a random Vin are not settled after eight steps.
     - low
     - The register table requires a gsh of at least 2^-10 S (a module shunt resistance of up to about 3 kohm). At that
       limit, random shaded arrays settle within eight steps with a refresh of unchanged terms at any step (P7).
     - ``model/sweep.py`` (80 arrays at the limit, each with a refresh)
   * - P5
     - A photocurrent fall on a partially shaded string often needs two to five steps where the unmended solver took
       one: types 4, 0, 3 and 4 at 276.35 K, settled at 446.08 V, every photocurrent 0.166 A lower, string 3 reads
       7.2974, 7.5201, 7.3377, 7.4578 and 7.4458 A against 7.4458 A. Substrings on their knee start on the shunt line
       at the old current, under the shunt's bound, so SR doubles and the first step falls short, and the next
       overshoots. Of 77 random falls, 40 miss the four-iteration rule against 8 unmended; rises improve (59 of 73
       against 65).
     - medium
     - Iteration 0 of a step on new terms widens the ceiling's available current by 1 A, so the substrings near their
       knee start near the diode's knee instead of low on the shunt line. Four strings of type 0 at 525.05 V given
       0.912 times their irradiance are within tolerance after one iteration (4.71 A against 5.41 A before). Over 200
       random falls and 200 rises the four-iteration rule is missed less often than by release 1.4's iteration.
     - ``model/sweep.py`` (the type 0 case, 400 falls and rises against release 1.4's iteration), the model test of
       the case, the lane bench's widened-ceiling cases, ``make solver-mutations``
   * - P6
     - The start ceiling can lie below the solution where Ip - I is under about 38 units of 2^-12 A and Gsh is below
       2^-13 S: type 7 at 358.15 K and 50 W/m2 with Gsh = 0 gives C = 3.486 V against 3.887 V, since A is truncated
       by up to one unit and the bias does not cover it there. No string current was seen to move (r is 2,000 to
       2,800 ohm there).
     - low
     - Outside the specified range: the register table requires a gsh of at least 2^-10 S (P4).
     - the model test of the ceiling against the solution, at gsh of 2^-13 S and above
   * - P7
     - The first form of the P5 mend took no start ceiling at all in iteration 0 of a step on new terms. With gsh at
       2^-12 S, types 1, 0, 2 and 6 at 248.15 K, settled at 300 V and moved to 31.69 V, a refresh of unchanged terms
       before step 5 threw string 3 from 15.7 mA to 3,984 mA off, and the strings settled at step 9. A substring still
       settling started far above its solution with no ceiling, which overstated SV. Six of 88 such runs missed the
       eight-step rule.
     - high
     - The ceiling is widened by 1 A on new terms instead of dropped, and the register table requires a gsh of at
       least 2^-10 S. At 2^-12 S, 3 of 40 arrays with a refresh at each of steps 1 to 8 still settle at step 9 or 10.
       At 2^-10 S a few arrays still settled after step 8 until P9 was mended.
     - ``model/sweep.py`` (80 arrays at the gsh limit, each with a refresh of unchanged terms)
   * - P8
     - "Written since the tile's last step" left open whether the start or the end of that step was meant, while the
       feeder writes the terms from cycle 500 and the string updates of the step run to about cycle 555.
     - low
     - The specification says after the start of the tile's last step, which is where the tile takes the flag.
     - the solver benches and the tile smoke test, which follow the model
   * - P9
     - A low bound taken where SV lies above Vin can lie above the solution, because SV sums one Newton step of each
       substring and that step lands at or above the substring's solution. Every later step towards the solution then
       halves towards the bound, and with the bounds kept across steps the string stays off for up to three steps.
       Four strings of type 2 moved from 300 V to 680.97 V settled only in step 9 where the refresh made step 5 fresh
       (a low bound 16.5 mA above the solution from the widened ceiling), and four of type 3 at a gsh of 2^-10 S moved
       to 762.41 V settled in step 9 or 10 at seven of the eight refresh phases (a substring started at its ceiling,
       0.75 V above its solution). The grid's changes from 800 W/m2 to 30 and 100 W/m2 took six steps, and the cold
       start in low light four.
     - high
     - No low bound is taken in iteration 0 of a fresh step, nor in an iteration in which a substring whose start was
       lowered to the ceiling ends above zero. Both cases settle within eight steps at every refresh phase (steps 5 and
       8), 800 random arrays moved at every phase with each type's gsh or 2^-10 S all settle within eight steps, every
       start state of the grid settles within four steps and every limit case within three. A smaller overstatement,
       from substrings that start below their ceilings, can still set a low bound slightly above the solution.
     - ``model/sweep.py`` (both cases at every phase, 48 random arrays at every phase), the model tests of both cases,
       of the grid's changes and of the two rules, the ``sweep`` bench run's inputs 0 to 7 after its shaded part (fails
       on the RTL before the mend), ``make solver-mutations``
   * - P10
     - The ceiling rule of P9 also withholds sound low bounds. Seed 128 of the sweep's random arrays (types 3, 6, 5 and
       2 at 248.15 K, every gsh at 2^-10 S), settled at 300 V and moved to 43.8184 V with the refresh making steps 3
       and 11 fresh, has string 1 settle only in step 9 (8.019, 8.302, 8.758, 8.252, 8.403, 8.640, 8.661, 8.653,
       8.622 A against 8.622 A), where the iteration before the P9 mend settled it in step 6: 1 to 12 substrings start
       at their ceilings in nearly every iteration near that Vin, also where I lies below the solution. Over 480 runs
       at 5% of open circuit the mended iteration needs 3.81 steps on average against 3.63 before, and 49 runs need 5
       or 6 steps against 10.
     - medium
     - Open. Taking the rule out again brings back P9's type 3 case (step 9 or 10), and a finer test of how far a
       start at the ceiling can overstate needs the step of each such substring summed in the lanes.
     - no test yet; the case is listed in the README's open items
   * - P11
     - At a gsh of 2^-10 S, Vin jumps between 0 V and 90 to 99.5% of open circuit miss the eight-step rule: seed 301
       (types 6, 7, 7 and 3 at 298.15 K), settled at 0 V and moved to 775.898 V, has string 0 settle in step 9 (8.359,
       7.581, 6.829, 5.341, 4.967, 2.061, 1.947, 1.9137 A against 1.91319 A), and back at 0 V in step 9 or 10. 57 of
       96 such runs miss, against 58 of 96 before the P9 mend; with each type's own gsh none miss, in 5 to 8 steps.
       The current moves well under dimax per step across the shaded substrings' knees.
     - high
     - Open. The sweep has no jump of this size at the gsh limit.
     - no test yet; listed in the README's open items
