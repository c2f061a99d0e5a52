# pv_engine

`pv_engine` is the solar-array model of a power-electronics hardware-in-the-loop simulator chip. Every 500 ns step it
takes the voltages of eight DC inputs from the converter solver and returns, for each input, the current and the
incremental conductance of its four strings of 20 modules, solved by four warm-started Newton iterations per string with
ideal bypass diodes on every cell substring. It is built in ASAP7 at 1.2 GHz as eight hardened solver tiles (`pv_tile`)
and a top level with the link, the Norton sum, a frame store of eight SRAMs, the feeder and a register ring.

![The routed top: eight tiles in a row, the hub between tiles 3 and 4 with the two frame memory columns, and the wires of the strips and the hub](doc/images/pv_engine.png)

This commit is **not signed off**. It carries release 1.4's `step_late` flag in the RTL, so the top is laid out from
the RTL again instead of by ECO, and two repairs of the configuration handshake: status bit 0 (`pending`) shows every
level that refuses a commit, so a commit sent right behind a read that shows `pending` clear is accepted, and the core
drops its load request only three cycles after its ready level has risen, so a ring reset across the end of an
initialization keeps the held set at every phase of the clocks. The tile is release 1.3's, built again byte for byte
(run `tile-15`); the top was laid out again from the new RTL (run `top-25`), and neither level's sign-off has run on
this commit. The solver's limit cycle on partially shaded strings (design review P1) is open: a mend that settles every
case was built and laid out, and taken out again because it grew the tile past its die area goal and its scan chains
past their length (`runs/tile-14-solver-ceiling-trial.rst`). `python3 model/sweep.py --shaded` shows the fault (3 of
17 cases fail).

Release 1.4 (`c991c1d`) added `step_late` as an ECO on the routed database of release 1.3, with its own sign-off
configuration, which gave **SIGNOFF PASS at the release bars** (run `eco1-02`, levels reading `tile-12`); the clean
re-run of it (`eco1-03`, `runs/eco1-03-clean-signoff.rst`) did not finish. The ECO's patches (`eco/`), script
(`flow/pv_engine/step_late_eco.tcl`), make file (`flow/pv_engine_eco1.mk`), sign-off configuration
(`signoff/pv_engine_eco1.toml`) and the scripts that only it uses stay in the tree, outside the build and CI, and run at
commit `c3f51f0`.

Release 1.3 (`c313e85`) is **signed off at both levels** at the release bars: in one `make signoff` from a clean
checkout of commit `c8bd0db`, with an empty `build/`, the tile's run and then the top's run of the `signoff` command
each gave SIGNOFF PASS with `--release` (runs `tile-12` and `top-23`, recorded in `runs/top-23-clean-signoff.rst`).
Release 1.2 was `f8e594c`, release 1.1 `28819ba` and release 1.0 `a885e6a`.

## Targets and results

Figures of release 1.3 come from the release build of both levels (tile run `tile-11`, top run `top-21e`, built again unchanged as
`tile-12` and `top-23` and signed off in `runs/top-23-clean-signoff.rst`), recorded in `runs/top-22-release-signoff.rst`; `runs/runs.csv` lists every run and `runs/signoff.csv` holds the recorded figures.
Rows marked `eco1-03` were measured on release 1.4's layout by the ECO's make targets, at commit `3e60ecb`.
The SS corner is 0.63 V and 100 C with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile | 1.2 GHz | setup +16.5 ps at SS, hold +5.3 ps at FF | tile sign-off, SIGNOFF PASS with `--release` |
| Core clock, top | 1.2 GHz | setup +21.5 ps at SS, hold +5.8 ps at FF | top sign-off, SIGNOFF PASS with `--release` |
| Core clock, top after the ECO (release 1.4) | 1.2 GHz | setup +21.8 ps at SS, hold +5.8 ps at FF | ECO sign-off, SIGNOFF PASS with `--release` |
| Core clock, this commit's layout | 1.2 GHz | tile +13.3 ps setup, +5.5 ps hold; top +22.5 ps setup, +8.1 ps hold, 0 router violations (`tile-15`, `top-25`, the flow's figures, not signed off) | `make tile-final top-final` |
| ECO: cells added, moved, removed; nets rerouted | goals 40, 0, 0; 120 | 31, 0, 0; 76 | ECO sign-off `frozen` |
| Core clock, flat across the hierarchy | 1.2 GHz | setup +13.3 ps at SS (inside a tile), +15.5 ps on the top's paths; hold +5.5 ps at FF (inside a tile), +7.5 ps at the ports; after the ECO +13.3 and +15.7 ps, hold +5.5 and +5.8 ps, both modes (`eco1-03`); this commit's layout FAILS: hold -13.7 ps at FF on 9 paths to ports (worst `u_cfg.next_types[130]` to `scan_out[134]`), setup +5.8 ps from ports at SS (`top-25`) | `make flat-timing` |
| Port skew at port registers | 41.7 ps (5%) | clk 31.6 ps at SS and 28.4 ps at FF at the farthest of 684 port registers (own measurement on the final SPEF); sign-off's `clocks` check passed; tile 15.4 ps | both sign-offs |
| One clock mean for both levels | | top's registers 618.8 ps, all registers 616.9 ps at SS (390.0 and 393.2 ps at FF), the same after the ECO (`eco1-03`); this commit's top 600.4 ps against 622.4 ps for all registers at SS (377.0 and 397.8 ps at FF): one buffer stage of the balance left 12.6 ps (`top-25`) | `make flat-timing` |
| Clock-pin slew at TT | 60 ps | tile 32.0 ps; top within the limit (`clocks` and `electrical` passed) | both sign-offs |
| Clock insertion delay at SS | | top registers 618.8 ps mean, tile registers 273.9 to 274.3 ps behind the tile pins, rg_clk 217.4 ps | `make flat-timing` |
| Step throughput | 600 cycles | 600 (`bench_step_cycles`) | bench `full_load` |
| Request to result latency | 590 cycles | 578 (`bench_latency_cycles`) | bench `full_load` |
| Results bit-exact to the model | every result | 12 of 12 bench runs, RTL and both netlists; this commit's RTL 12 of 12 | sign-off bench, gatesim |
| Die area, tile | 18,600 um2 (goal) | 18,583 um2 (102.1 x 182.0 um) | tile sign-off |
| Die area, top | 186,100 um2 (goal) | 180,008 um2 (955.2 x 188.5 um, 5.07:1); this commit's top 179,865 um2 (954.4 x 188.5 um, `top-25`) | top sign-off |
| Tile utilization | 68% | 67.7% (11,634 um2 over 17,190 um2) | `scripts/check_floorplan.py` |
| Top utilization | 62% | 60.5% (10,461 um2 over 17,282 um2); the ECO adds 3.6 um2 (`eco1-03`) | `scripts/check_floorplan.py` |
| Channels between tiles | 10 um | 2.16 um; the hub, which holds macros and logic, is no plain channel | `scripts/check_floorplan.py` |
| Static IR drop | 2.5% per rail | tile 0.25% (share 0.5%); top within its share of 2.0% (`ir` passed), estimates | both sign-offs |
| SLVT share | 28% | tile 9.5% placed and 12.8% of the routed tile's 76,484 cells (`tile-15`); top 4.5% placed and 8.4% of the routed top's 76,188 cells (`top-25`); release 1.3's top 3.2% placed, 11.9% routed | `make tile-check tile-final-check top-check top-final-check` |
| Clock-gating share | 90% | tile 99.9%, top 98.4%; after the ECO 98.4% of 15,047 flops, the four new ones counted (`eco1-03`) | `scripts/cg_share.py` |
| Idle standard-cell power | 15% of full load | 5.0% (18.9 of 376.1 mW); after the ECO the same (`eco1-03`) | `make power-workloads` |
| Partial load, two inputs | 40% of full load | 29.2% (127.1 of 435.8 mW, estimate); after the ECO the same (`eco1-03`) | `make power-workloads` |
| Coverage, lines and branches | 90% | top 99.4%, 99.1% (release 1.1, `coverage` passed again); tile 99.6%, 99.7% | top sign-off |
| Mutants, all and control | 85%, 70% | tile 90%, 95%; top 27 of 30, 14 of 20 (`top-23`, and again on this commit's RTL); every survivor of both levels kept as a proof or a test | both sign-offs, `make mutant-proofs` (20 of 20 cases) |
| Equivalence of the final netlists | proved | tile 41 s, top 39 s | `make tile-equivalence top-equivalence` |
| Scan chains shift | every chain | tile 16 of 16, top 144 of 144, top after the ECO 144 of 144 (`eco1-03`), this commit's tile and top 16 and 144 (`tile-15`, `top-25`) | `scripts/scan_shift.py` |
| No unknown control output after reset | | RTL and routed netlist, 6 runs; the ECO's netlist, 3 runs (`eco1-03`); this commit's RTL and routed top, 6 runs (`top-25`) | `scripts/reset_x.py` |
| Reset runs from random starts | | 17 of 17 runs | `scripts/reset_random.py` |
| DRC beyond the sample | every window | 0 judged markers in 3 runs of the ECO's GDS (default seed, 11, 12), 603 of 1,824 windows seen | `drc` alone (`eco1-02`, `eco1-drc11`, `eco1-drc12`) |
| Hand-off views read back | | 16 of 16 checks, each cell defined once, Liberty within 0.1 ps of the block; the ECO's folder 16 of 16 (`eco1-03`); this commit's top 16 of 16 (`top-25`) | `make handoff-check` |

Power figures are at the typical corner over each workload's sustained block, from a simulation of the routed netlists
with both levels' extracted parasitics. Figures that include the memories rest on their typical-only models and are
estimates, as are the IR figures, which use the limits' 3 mW a frame memory and 2 mW a register file.

![The hub between tiles 3 and 4: the two frame memory columns and the top's logic with its wires](doc/images/pv_engine_hub.png)

The ECO's 31 cells landed in six clusters in the hub's logic, boxed below on a drawing layer of the ECO's GDS, with
the clusters close up (`make eco1-pictures`).

![The hub of release 1.4 with the ECO's cells boxed in six framed clusters](doc/images/pv_engine_eco1_hub.png)

![The six clusters of the ECO's cells close up](doc/images/pv_engine_eco1_cells.png)

## Closed and open

Closed: sign-off of both levels at the release bars in one `make signoff` from a clean checkout (release 1.3), the
specification with the hub outline and its review, the bit-exact model, the bench with its twelve runs, both levels from
RTL to GDS on the hub outline, the die area goals of both levels and both utilization targets, one clock mean for the
top's and the tiles' registers, the scan chains' ends beside their pins, equivalence of both final netlists, scan shift,
the four-state and random-start reset checks, the power of the three workloads, the kept proofs of the mutant check's
survivors, and the hand-off folder with its read-back (`make top-handoff handoff-check`, described in
`doc/integration.rst`). Release 1.4's `step_late` flag, first added by ECO (`runs/eco1-01-step-late.rst`), is part of
the RTL and the model; the top-level bench has no command for a request at a fixed cycle, so the flag's window is
checked by the model's tests and the link's unit bench. The design review's E1 is tested in the transfer unit bench
(`make link-mutations`, in CI).

Closed in this commit: a commit right behind a status read that shows `pending` clear is accepted (review C1), and a
ring reset across the end of an initialization keeps the held set at every phase of the clocks (review C2); both have
unit tests that failed on the old units, and `make cfg-faults` (in CI) puts each fault back and requires its bench to
catch it. The SLVT share of each level's final layout is measured in CI and by `make signoff` (`tile-final-check`,
`top-final-check`). The interface notes settle nine points that a reader had to guess before.

Open:
- The solver's limit cycle on partially shaded strings (review P1, `model/sweep.py --shaded`, 3 of 17 cases fail). The
  mend that was tried settles them in RTL and model but needs a tile of 22,680 um2 and scan chains of 1,241 flops; the
  next design must fit the present tile (`runs/tile-14-solver-ceiling-trial.rst`).
- Sign-off of this commit: neither level has been judged, and `make signoff` has not run on it. The top's layout
  (`top-25`) is the flow's, with its figures in the table.
- Flat timing on this commit's top fails hold at FF by 13.7 ps on nine paths to ports: the top's registers now lead the
  tiles' by 22 ps at SS, since the balance's one buffer stage (39.5 ps against a lag of 52.1 ps) left 12.6 ps after the
  clock tree. The balance needs a finer last stage before the top is signed off.
- The clean run of release 1.4 (`eco1-03`) did not finish; its record says what ran.

Weaknesses that are known and not closed: the engine's control mutants meet their bar with little margin, and two of
the survivors' proofs hold only under an input protocol written as assumptions; the reset tests do not catch a reset
shorter than its minimum but longer than 16 `clk` or 3 `rg_clk` cycles, and the other gaps listed in the
specification's reset test plan; the handshake's three-cycle margin against the crossing paths rests on the
constraints, since no bench can skew those paths; the strips' band registers are still clocked about 100 ps before the
hub's registers; the power and IR figures rest on assumed memory power and a bump model that the chip's bump map must
replace; the flat timing script gives the clock means but no port skew of its own.

## Use

    make ci            # the test command: unit tests, bench, mutants, coverage, both flows to GDS, early sign-off
    make               # both levels from RTL to GDS, and the top's hand-off folder
    make signoff       # every level rebuilt, the sign-off command on each at the release bars, and the own scripts
    make mutant-proofs # the kept proofs and the test behind the mutant check's survivors
    make cfg-faults    # the handshake faults put back, each of which its unit bench must catch
    make top-pictures  # the pictures of the routed top and its hub in doc/images
    make flat-timing   # flat timing across the hierarchy
    make power-workloads  # power of the full-load, two-input and idle workloads
    make handoff-check # the hand-off views read back as chip integration reads them
    python3 model/sweep.py --grid --shaded  # the convergence sweep with its grid and the partially shaded cases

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
| `eco/` | the patches of release 1.4's ECO, which run at commit `c3f51f0` and are no longer built |
| `scripts/` | analysis scripts: floorplan check, SLVT and clock-gating shares, scan shift, reset checks, flat timing, workload power, pin order, hand-off check, stamps |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
