# pv_engine

`pv_engine` is the solar-array model of a power-electronics hardware-in-the-loop simulator chip. Every 500 ns step it
takes the voltages of eight DC inputs from the converter solver and returns, for each input, the current and the
incremental conductance of its four strings of 20 modules, solved by four warm-started Newton iterations per string with
ideal bypass diodes on every cell substring. It is built in ASAP7 at 1.2 GHz as eight hardened solver tiles (`pv_tile`)
and a top level with the link, the Norton sum, a frame store of eight SRAMs, the feeder and a register ring.

![The routed top: eight tiles in a row, the link band to the north, the frame memories and the feeder in the south band](doc/images/pv_engine.png)

The design is **not signed off**. Release 1.0 is commit `a885e6a`. On that commit `make signoff` from a clean checkout
gave SIGNOFF PASS for the tile and SIGNOFF OPEN for the top, whose only open item is the locked die area goal; every
other check of the top passed, and so did the project's own scripts except the top's utilization. Both open items stand
in `signoff/pending` with their figures and causes. `signoff run --release` on the same build gave SIGNOFF PASS for
the tile and SIGNOFF FAIL for the top, on the die area goal alone, since a release admits no open item. The RTL is frozen
at `41001b5`.

## Targets and results

Figures come from the release build (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of `a885e6a`), run
`tile-10` for the tile and `top-17` for the top, recorded in `runs/top-17-release-signoff.rst`; `runs/runs.csv` lists
every run and `runs/signoff.csv` holds the recorded figures. The SS corner is 0.63 V and 100 C with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile | 1.2 GHz | setup +13.6 ps at SS, hold +5.1 ps at FF | tile sign-off |
| Core clock, top | 1.2 GHz | setup +6.8 ps at SS, hold +7.9 ps at FF | top sign-off |
| Core clock, flat across the hierarchy | 1.2 GHz | setup +7.0 ps at SS, hold +2.8 ps at FF, both modes | `make flat-timing` |
| Port skew at port registers | 41.7 ps (5%) | clk 15.3 ps at SS over 695 registers; rg_clk 64.5 ps against 500 ps | top sign-off |
| Clock-pin slew at TT | 60 ps | tile 32.5 ps, top 29.4 ps | both sign-offs |
| Clock insertion delay at SS | | top registers 490.8 ps mean, tile registers 259.5 to 260.1 ps behind the tile pins, rg_clk 354.7 ps | `make flat-timing` |
| Step throughput | 600 cycles | 600 (`bench_step_cycles`) | bench `full_load` |
| Request to result latency | 590 cycles | 578 (`bench_latency_cycles`) | bench `full_load` |
| Results bit-exact to the model | every result | 12 of 12 bench runs, RTL and both netlists | sign-off bench, gatesim |
| Die area, tile | 18,600 um2 (goal) | 18,562 um2 (119.8 x 155.0 um) | tile sign-off |
| Die area, top | 186,100 um2 (goal) | 238,796 um2 (996.0 x 239.8 um), **open** | top sign-off |
| Tile utilization | 68% | 67.5% (11,612 um2 over 17,208 um2) | `scripts/check_floorplan.py` |
| Top utilization | 62% | 14.8% (10,487 um2 over 70,990 um2), **open** | `scripts/check_floorplan.py` |
| Channels between tiles | 10 um | within 10 um | `scripts/check_floorplan.py` |
| Static IR drop | 2.5% per rail | tile 0.35% (share 0.5%), top 1.29% (share 2.0%), 1.63% together (estimate) | both sign-offs |
| SLVT share | 28% | tile 14.7%, top 6.0% | `scripts/slvt_share.py` |
| Clock-gating share | 90% | tile 99.9%, top 98.4% | `scripts/cg_share.py` |
| Idle standard-cell power | 15% of full load | 4.4% (16.3 of 367.3 mW) | `make power-workloads` |
| Partial load, two inputs | 40% of full load | 28.8% (122.9 of 427.0 mW, estimate) | `make power-workloads` |
| Coverage, lines and branches | 90% | 99.4%, 99.1% | top sign-off |
| Mutants, all and control | 85%, 70% | engine 27 of 30, 14 of 20; tile 27 of 30, 19 of 20 | both sign-offs |
| Equivalence of the final netlists | proved | tile 17 s, top 20 s | `make tile-equivalence top-equivalence` |
| Scan chains shift | every chain | tile 16 of 16, top 144 of 144 | `scripts/scan_shift.py` |
| No unknown control output after reset | | RTL and routed netlist, 6 runs | `scripts/reset_x.py` |
| Reset runs from random starts | | 17 of 17 runs | `scripts/reset_random.py` |
| Hand-off views read back | | 15 of 15 checks, Liberty within 0.2 ps of the block | `make handoff-check` |

Power figures are at the typical corner over each workload's sustained block, from a simulation of the routed netlists
with both levels' extracted parasitics. Figures that include the memories rest on their typical-only models and are
estimates, as are the IR figures, which use the limits' 3 mW a frame memory and 2 mW a register file.

## Closed and open

Closed: the specification, the bit-exact model, the frozen RTL of both levels, the bench with its twelve runs and the
reset tests of the specification's reset test plan, both levels from RTL to GDS, the tile with SIGNOFF PASS, the top
with every sign-off check but its die area goal, equivalence of both final netlists, scan shift, the four-state and
random-start reset checks, flat timing, the power of the three workloads, and the hand-off folder with its read-back
(`make top-handoff handoff-check`, described in `doc/integration.rst`).

Open, each in `signoff/pending`:

- the top's die area, 238,796 um2 against the goal of 186,100 um2. Upright frame memories need a south band of at least
  48 um, quarter-turned ones left the router no pin access (`top-09`), and the smallest upright outline, 215,132 um2,
  missed setup by 146 ps or overflowed global routing (`top-10`). Three outlines were tried, and the best routed one
  stands;
- the top's utilization by the specification's measure, 14.8% against 62%, from the same cause: the bands are full
  width while the top's own logic fills only their centres.

Weaknesses that are known and not closed: the engine's control mutants meet their bar with no margin (14 of 20, survivors
listed in `runs/top-17-release-signoff.rst`); the reset tests do not catch a reset shorter than its minimum but longer
than 16 `clk` or 3 `rg_clk` cycles, and the other gaps listed in the specification's reset test plan; the power and IR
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
