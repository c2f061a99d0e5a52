# pv_engine

`pv_engine` is the solar-array model of a power-electronics hardware-in-the-loop simulator chip. Every 500 ns step it
takes the voltages of eight DC inputs from the converter solver and returns, for each input, the current and the
incremental conductance of its four strings of 20 modules, solved by four warm-started Newton iterations per string with
ideal bypass diodes on every cell substring. It is built in ASAP7 at 1.2 GHz as eight hardened solver tiles (`pv_tile`)
and a top level with the link, the Norton sum, a frame store of eight SRAMs, the feeder and a register ring.

![The routed top: eight tiles in a row, the hub between tiles 3 and 4 with the two frame memory columns, and the wires of the strips and the hub](doc/images/pv_engine.png)

Release 1.4 adds one status flag, `step_late` (bit 6 of the ring's status register), to the signed-off top as an ECO on
the routed database of release 1.3, with the tile unchanged. The frozen RTL, bench and model stay as released; the
change is a set of patches in `eco/` that make applies to a copy, and `flow/pv_engine/step_late_eco.tcl` adds 31 cells
in free sites of the routed top, moving and removing none (`runs/eco1-01-step-late.rst`).
Its own sign-off configuration (`signoff/pv_engine_eco1.toml`, the top's limits unchanged, a `[frozen]` table and its
own goals) gave **SIGNOFF PASS at the release bars** (run `eco1-02`, on the layout of commit `3cea5f0` with the GDS
merge of `47d4f90`, records committed at `dc8d55e`); its levels check read the tile's release run `tile-12`. The
rows of release 1.4 below come from that run, and those marked `eco1-03` from the `make signoff` from a clean checkout
that is under way (`runs/eco1-03-clean-signoff.rst`): its layouts, built at `c991c1d`, are those of `eco1-02` byte for
byte, and every own script on the ECO's layout and hand-off folder that has ended, run at `3e60ecb`, passed. The tile's sign-off, the random-start resets on
the ECO's netlist and the ECO's sign-off of that run are listed under Open below.

Release 1.3 (`c313e85`) is **signed off at both levels** at the release bars: in one `make signoff` from a clean
checkout of commit `c8bd0db`, with an empty `build/`, the tile's run and then the top's run of the `signoff` command
each gave SIGNOFF PASS with `--release` (runs `tile-12` and `top-23`, recorded in `runs/top-23-clean-signoff.rst`).
Release 1.2 was `f8e594c`, release 1.1 `28819ba` and release 1.0 `a885e6a`. The RTL is frozen at `41001b5`.

## Targets and results

Figures of release 1.3 come from the release build of both levels (tile run `tile-11`, top run `top-21e`, built again unchanged as
`tile-12` and `top-23` and signed off in `runs/top-23-clean-signoff.rst`), recorded in `runs/top-22-release-signoff.rst`; `runs/runs.csv` lists every run and `runs/signoff.csv` holds the recorded figures.
The SS corner is 0.63 V and 100 C with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile | 1.2 GHz | setup +16.5 ps at SS, hold +5.3 ps at FF | tile sign-off, SIGNOFF PASS with `--release` |
| Core clock, top | 1.2 GHz | setup +21.5 ps at SS, hold +5.8 ps at FF | top sign-off, SIGNOFF PASS with `--release` |
| Core clock, top after the ECO (release 1.4) | 1.2 GHz | setup +21.8 ps at SS, hold +5.8 ps at FF | ECO sign-off, SIGNOFF PASS with `--release` |
| ECO: cells added, moved, removed; nets rerouted | goals 40, 0, 0; 120 | 31, 0, 0; 76 | ECO sign-off `frozen` |
| Core clock, flat across the hierarchy | 1.2 GHz | setup +13.3 ps at SS (inside a tile), +15.5 ps on the top's paths; hold +5.5 ps at FF (inside a tile), +7.5 ps at the ports; after the ECO +13.3 and +15.7 ps, hold +5.5 and +5.8 ps, both modes (`eco1-03`) | `make flat-timing eco1-flat-timing` |
| Port skew at port registers | 41.7 ps (5%) | clk 31.6 ps at SS and 28.4 ps at FF at the farthest of 684 port registers (own measurement on the final SPEF); sign-off's `clocks` check passed; tile 15.4 ps | both sign-offs |
| One clock mean for both levels | | top's registers 618.8 ps, all registers 616.9 ps at SS (390.0 and 393.2 ps at FF), the same after the ECO (`eco1-03`) | `make flat-timing eco1-flat-timing` |
| Clock-pin slew at TT | 60 ps | tile 32.0 ps; top within the limit (`clocks` and `electrical` passed) | both sign-offs |
| Clock insertion delay at SS | | top registers 618.8 ps mean, tile registers 273.9 to 274.3 ps behind the tile pins, rg_clk 217.4 ps | `make flat-timing` |
| Step throughput | 600 cycles | 600 (`bench_step_cycles`) | bench `full_load` |
| Request to result latency | 590 cycles | 578 (`bench_latency_cycles`) | bench `full_load` |
| Results bit-exact to the model | every result | 12 of 12 bench runs, RTL and both netlists | sign-off bench, gatesim |
| Die area, tile | 18,600 um2 (goal) | 18,583 um2 (102.1 x 182.0 um) | tile sign-off |
| Die area, top | 186,100 um2 (goal) | 180,008 um2 (955.2 x 188.5 um, 5.07:1) | top sign-off |
| Tile utilization | 68% | 67.7% (11,634 um2 over 17,190 um2) | `scripts/check_floorplan.py` |
| Top utilization | 62% | 60.5% (10,461 um2 over 17,282 um2); the ECO adds 3.6 um2 (`eco1-03`) | `scripts/check_floorplan.py` |
| Channels between tiles | 10 um | 2.16 um; the hub, which holds macros and logic, is no plain channel | `scripts/check_floorplan.py` |
| Static IR drop | 2.5% per rail | tile 0.25% (share 0.5%); top within its share of 2.0% (`ir` passed), estimates | both sign-offs |
| SLVT share | 28% | tile 9.5%, top 3.2% placed; 11.9% of the routed top's cells, before and after the ECO (`eco1-03`) | `scripts/slvt_share.py` |
| Clock-gating share | 90% | tile 99.9%, top 98.4%; after the ECO 98.4% of 15,047 flops, the four new ones counted (`eco1-03`) | `scripts/cg_share.py` |
| Idle standard-cell power | 15% of full load | 5.0% (18.9 of 376.1 mW); after the ECO the same (`eco1-03`) | `make power-workloads eco1-power-workloads` |
| Partial load, two inputs | 40% of full load | 29.2% (127.1 of 435.8 mW, estimate); after the ECO the same (`eco1-03`) | `make power-workloads eco1-power-workloads` |
| Coverage, lines and branches | 90% | top 99.4%, 99.1% (release 1.1, `coverage` passed again); tile 99.6%, 99.7% | top sign-off |
| Mutants, all and control | 85%, 70% | tile 90%, 95%; top 27 of 30, 14 of 20 (`top-23`); every survivor of both levels kept as a proof or a test | both sign-offs, `make mutant-proofs` (20 of 20 cases) |
| Equivalence of the final netlists | proved | tile 41 s, top 39 s | `make tile-equivalence top-equivalence` |
| Scan chains shift | every chain | tile 16 of 16, top 144 of 144, top after the ECO 144 of 144 (`eco1-03`) | `scripts/scan_shift.py` |
| No unknown control output after reset | | RTL and routed netlist, 6 runs; the ECO's netlist, 3 runs (`eco1-03`) | `scripts/reset_x.py` |
| Reset runs from random starts | | 17 of 17 runs | `scripts/reset_random.py` |
| DRC beyond the sample | every window | 0 judged markers in 3 runs of the ECO's GDS (default seed, 11, 12), 603 of 1,824 windows seen | `drc` alone (`eco1-02`, `eco1-drc11`, `eco1-drc12`) |
| Hand-off views read back | | 16 of 16 checks, each cell defined once, Liberty within 0.1 ps of the block; the ECO's folder 16 of 16 (`eco1-03`) | `make handoff-check eco1-handoff-check` |

Power figures are at the typical corner over each workload's sustained block, from a simulation of the routed netlists
with both levels' extracted parasitics. Figures that include the memories rest on their typical-only models and are
estimates, as are the IR figures, which use the limits' 3 mW a frame memory and 2 mW a register file.

![The hub between tiles 3 and 4: the two frame memory columns and the top's logic with its wires](doc/images/pv_engine_hub.png)

The ECO's 31 cells landed in six clusters in the hub's logic, boxed below on a drawing layer of the ECO's GDS, with
the clusters close up (`make eco1-pictures`).

![The hub of release 1.4 with the ECO's cells boxed in six framed clusters](doc/images/pv_engine_eco1_hub.png)

![The six clusters of the ECO's cells close up](doc/images/pv_engine_eco1_cells.png)

## Closed and open

Closed: sign-off of both levels at the release bars in one `make signoff` from a clean checkout, the specification
with the hub outline and its review, the bit-exact model, the frozen RTL of both levels, the
bench with its twelve runs, both levels from RTL to GDS on the hub outline, the die area goals of both levels and both
utilization targets, one clock mean for the top's and the tiles' registers, so that flat timing and the top's port
budgets agree, the scan chains' ends beside their pins, equivalence of both final netlists, scan shift, the four-state
and random-start reset checks, the power of the three workloads, the kept proofs of the mutant check's survivors, and
the hand-off folder with its read-back (`make top-handoff handoff-check`, described in `doc/integration.rst`). Two hub
outlines were built for the die area goal (`runs/top-18-hub-attempt-a.rst`, 6.9:1, and `runs/top-19-hub-attempt-b.rst`,
5.07:1), and the second is the release's. `runs/top-21-scan-ends-and-clock-balance.rst` records the clock and scan
changes of release 1.2.

Closed in release 1.4: the `step_late` flag in the interface notes, the model and the bench's copy, the ECO on the
routed top with its own sign-off configuration (`signoff/pv_engine_eco1.toml`, frozen ports, pins, pin order, outline
and placement), its hand-off folder (`make eco1-handoff`), and kept proofs of the top's last two mutant survivors, both
of which are equivalent on the engine: a tile's enable and its input's active flag are written together, and the
link's request register is read only after a load. In the clean run `eco1-03`, the layouts were rebuilt byte for byte
(release 1.3's top, the ECO's start, matches `top-23` by content, so it is not judged again), and the own scripts on
the ECO's layout passed: floorplan, SLVT and clock-gating shares, scan shift, the four-state reset check, flat timing,
the workloads' power with the patched bench, and the read-back of the ECO's hand-off folder. The `drc` check ran twice
more on the ECO's GDS with seeds 11 and 12: no judged marker in either, and the three runs together saw 603 of the
1,824 windows, each run those of the ECO's cells. The design review's E1 (a commit while the last result is
held) is tested in the transfer unit testbench, and two mutations of the link's ready logic fail it (`make
link-mutations`, in CI).

Open: the clean run `eco1-03` is not finished. Its tile sign-off (`tile-13`) gave SIGNOFF PASS with `--release`, but
make deleted the verdict's stamp as an intermediate file, so the resumed `make signoff` judges the tile again; the
make file now keeps the stamps and compares their content. The random-start resets on the ECO's netlist had passed 7
of 8 runs, with `reset_cross` from all ones still running, and the ECO's sign-off with `--release` has not run. `make signoff` at the
release commit, in the same build folder, resumes from the content stamps: the tile, then the ECO. Until then the ECO's
verdict is that of `eco1-02`, whose levels check read `tile-12`. The flat timing script gives the clock means but no
port skew of its own; the port registers' skew of the ECO's top rests on its sign-off `clocks` check. The floorplan
check's `--eco` option and the layout hash were each seen to fail on a bad input by hand, and have no case in the
script tests. The mutant check's draw fell on none of the new lines, so the new logic's mutations were tried by hand on
the patched copy. `signoff/pending` holds no item.

Weaknesses that are known and not closed: the engine's control mutants meet their bar with little margin, and two of
the survivors' proofs hold only under an input protocol written as assumptions; the reset tests do not catch a reset
shorter than its minimum but longer than 16 `clk` or 3 `rg_clk` cycles, and the other gaps listed in the
specification's reset test plan; the strips' band registers are still clocked about 100 ps before the hub's registers;
attempt A was judged at global route only; the power and IR figures rest on assumed memory power and a bump model that
the chip's bump map must replace.

## Use

    make ci            # the test command: unit tests, bench, mutants, coverage, both flows to GDS, early sign-off
    make               # both levels from RTL to GDS, and the top's hand-off folder
    make signoff       # every level rebuilt, the sign-off command on each at the release bars, then the own scripts
    make mutant-proofs # the kept proofs and the test behind the mutant check's survivors
    make eco1-final    # release 1.4: the patched copy, its synthesis and the ECO on the routed top
    make eco1-handoff  # release 1.4's hand-off folder
    make top-pictures  # the pictures of the routed top and its hub in doc/images
    make flat-timing   # flat timing across the hierarchy
    make power-workloads  # power of the full-load, two-input and idle workloads
    make handoff-check # the hand-off views read back as chip integration reads them
    make eco1-check eco1-flat-timing eco1-power-workloads eco1-reset-random eco1-handoff-check
                       # release 1.4: the own scripts on the ECO's layout and hand-off folder
    make eco1-pictures # the ECO's hub with its cells marked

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
| `eco/` | the patches of release 1.4 to the RTL, the model and the tests, applied to a copy by make |
| `scripts/` | analysis scripts: floorplan check, SLVT and clock-gating shares, scan shift, reset checks, flat timing, workload power, pin order, hand-off check, stamps |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
