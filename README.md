# pv_engine

`pv_engine` is the solar-array model of a power-electronics hardware-in-the-loop simulator chip. Every 500 ns step it
takes the voltages of eight DC inputs from the converter solver and returns, for each input, the current and the
incremental conductance of its four strings of 20 modules, solved by four warm-started Newton iterations per string with
ideal bypass diodes on every cell substring. It is built in ASAP7 at 1.2 GHz as eight hardened solver tiles (`pv_tile`)
and a top level with the link, the Norton sum, a frame store of eight SRAMs, the feeder and a register ring.

![The routed top: eight tiles in a row, the hub between tiles 3 and 4 with the two frame memory columns](doc/images/pv_engine.png)

The design is **not signed off**. Release 1.1 is commit `28819ba` and release 1.0 was `a885e6a`. Release 1.1 lays
the top out again on a hub between tiles 3 and 4, with the tile 1.80 times as tall as it is wide, and meets the die area
goal (180,008 um2 against 186,100 um2) and the top's utilization (60.5% against 62% +- 3) that release 1.0 missed.
On the release build the tile's sign-off gave SIGNOFF PASS. The top's gave SIGNOFF FAIL, with its `clocks` check open on one scan chain end's port skew and its `levels` check failed because it read an earlier tile run of the same layout that had failed only its `record` comparison. Flat timing misses by 1.0 ps and 4.0 ps at the `clk` ports. `signoff run --release` was not run. The RTL is frozen at `41001b5`.

## Targets and results

Figures come from the release build of both levels (tile run `tile-11`, top run `top-19f`), recorded in
`runs/top-20-release-signoff.rst`; `runs/runs.csv` lists every run and `runs/signoff.csv` holds the recorded figures.
The SS corner is 0.63 V and 100 C with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile | 1.2 GHz | setup +16.5 ps at SS, hold +5.3 ps at FF | tile sign-off |
| Core clock, top | 1.2 GHz | setup +29.9 ps at SS, hold +8.8 ps at FF | top sign-off |
| Core clock, flat across the hierarchy | 1.2 GHz | setup -1.0 ps at SS, hold -4.0 ps at FF, both at `clk` ports only, **open**; +23.4 ps and +8.8 ps on every other path | `make flat-timing` |
| Port skew at port registers | 41.7 ps (5%) | clk 150.5 ps at SS at one scan chain end of 695 registers, **open**; rg_clk 8.6 ps against 500 ps | top sign-off |
| Clock-pin slew at TT | 60 ps | tile 32.0 ps, top 34.0 ps | both sign-offs |
| Clock insertion delay at SS | | top registers 587.7 ps mean, tile registers 273.9 to 274.4 ps behind the tile pins, rg_clk 213.2 ps | `make flat-timing` |
| Step throughput | 600 cycles | 600 (`bench_step_cycles`) | bench `full_load` |
| Request to result latency | 590 cycles | 578 (`bench_latency_cycles`) | bench `full_load` |
| Results bit-exact to the model | every result | 12 of 12 bench runs, RTL and both netlists | sign-off bench, gatesim |
| Die area, tile | 18,600 um2 (goal) | 18,583 um2 (102.1 x 182.0 um) | tile sign-off |
| Die area, top | 186,100 um2 (goal) | 180,008 um2 (955.2 x 188.5 um, 5.07:1) | top sign-off |
| Tile utilization | 68% | 67.7% (11,634 um2 over 17,190 um2) | `scripts/check_floorplan.py` |
| Top utilization | 62% | 60.5% (10,461 um2 over 17,282 um2) | `scripts/check_floorplan.py` |
| Channels between tiles | 10 um | 2.16 um; the hub, which holds macros and logic, is no plain channel | `scripts/check_floorplan.py` |
| Static IR drop | 2.5% per rail | tile 0.25% (share 0.5%), top 1.10% (share 2.0%), 1.35% together (estimate) | both sign-offs |
| SLVT share | 28% | tile 9.5%, top 3.2% | `scripts/slvt_share.py` |
| Clock-gating share | 90% | tile 99.9%, top 98.4% | `scripts/cg_share.py` |
| Idle standard-cell power | 15% of full load | 4.9% (18.2 of 375.3 mW) | `make power-workloads` |
| Partial load, two inputs | 40% of full load | 29.0% (126.4 of 435.0 mW, estimate) | `make power-workloads` |
| Coverage, lines and branches | 90% | top 99.4%, 99.1%; tile 99.6%, 99.7% | top sign-off |
| Mutants, all and control | 85%, 70% | tile 27 of 30, 19 of 20; top 27 of 30, 14 of 20 | both sign-offs |
| Equivalence of the final netlists | proved | tile 26 s, top 17 s | `make tile-equivalence top-equivalence` |
| Scan chains shift | every chain | tile 16 of 16, top 144 of 144 | `scripts/scan_shift.py` |
| No unknown control output after reset | | RTL and routed netlist, 6 runs | `scripts/reset_x.py` |
| Reset runs from random starts | | 17 of 17 runs | `scripts/reset_random.py` |
| Hand-off views read back | | 16 of 16 checks, each cell defined once, Liberty within 0.1 ps of the block | `make handoff-check` |

Power figures are at the typical corner over each workload's sustained block, from a simulation of the routed netlists
with both levels' extracted parasitics. Figures that include the memories rest on their typical-only models and are
estimates, as are the IR figures, which use the limits' 3 mW a frame memory and 2 mW a register file.

## Closed and open

Closed: the specification with the hub outline and its review, the bit-exact model, the frozen RTL of both levels, the
bench with its twelve runs, both levels from RTL to GDS on the hub outline, the die area goals of both levels and both
utilization targets, equivalence of both final netlists, scan shift, the four-state and random-start reset checks, the
power of the three workloads, and the hand-off folder with its read-back (`make top-handoff handoff-check`, described
in `doc/integration.rst`). Two hub outlines were built for the die area goal (`runs/top-18-hub-attempt-a.rst`, 6.9:1,
and `runs/top-19-hub-attempt-b.rst`, 5.07:1), and the second is the release's.

Open, each in `signoff/pending`:

- the top's `clk` port skew: one scan chain end of 695 port registers, a band register in the south strip at the east
  end, is clocked 150.5 ps before the port registers' mean at SS (115.1 ps at TT, 94.2 ps at FF) against 41.7 ps;
- flat timing at the `clk` ports: setup -1.0 ps at SS from `fs_tvalid` and hold -4.0 ps at FF to six `lk_out_data`
  pins, because flat timing counts the port budgets from the mean of every register, the tiles' included, 14.5 to
  33 ps after the top's own mean, from which the top meets them (+32.3 ps and +10.5 ps).

Weaknesses that are known and not closed: the engine's control mutants meet their bar with no margin, and the ten
survivors of both levels can be seen at no port (each is named with its reason in `runs/top-20-release-signoff.rst`);
the reset tests do not catch a reset shorter than its minimum but longer than 16 `clk` or 3 `rg_clk` cycles, and the
other gaps listed in the specification's reset test plan; attempt A was judged at global route only; the power and IR
figures rest on assumed memory power and a bump model that the chip's bump map must replace.

## Use

    make ci            # the test command: unit tests, bench, mutants, coverage, both flows to GDS, early sign-off
    make               # both levels from RTL to GDS, and the top's hand-off folder
    make signoff       # every level rebuilt, the sign-off command on each, then the project's own scripts
    make flat-timing   # flat timing across the hierarchy
    make power-workloads  # power of the full-load, two-input and idle workloads
    make handoff-check # the hand-off views read back as chip integration reads them

The project needs the installed `signoff` command, which is the project's sign-off, and the tools listed in
`tools/README.rst` (synthesis, layout, simulation and equivalence, with their versions and the step each one runs),
besides Verilator, KLayout, OpenROAD and Python 3 with NumPy. `build/` holds every result.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, arithmetic, model, unit notes, design review, integration notes |
| `rtl/`, `models/` | the RTL, one module per file; behavioural models of the two memory macros |
| `model/` | the bit-exact Python model, the sweep and the vector generator |
| `tb/`, `tests/` | the top-level bench, unit tests and the bench's scenario files |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan, clock and ECO scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | analysis scripts: floorplan check, SLVT and clock-gating shares, scan shift, reset checks, flat timing, workload power, pin order, hand-off check, stamps |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
