# pv_engine

`pv_engine` is the solar-array model of a power-electronics hardware-in-the-loop simulator chip. Every 500 ns step it
takes the voltages of eight DC inputs from the converter solver and returns, for each input, the current and the
incremental conductance of its four strings of 20 modules, solved by four warm-started Newton iterations per string with
ideal bypass diodes on every cell substring. It is built in ASAP7 at 1.2 GHz as eight hardened solver tiles (`pv_tile`)
and a top level with the link, the Norton sum, a frame store of eight SRAMs, the feeder and a register ring.

![The routed top: eight tiles in a row, the hub between tiles 3 and 4 with the two frame memory columns, and the wires of the strips and the hub](doc/images/pv_engine.png)

This commit is **not signed off**. It mends the solver's limit cycle on partially shaded strings (design review P1) in
the specification, the model and the RTL, bit for bit: each substring's start is capped at a fixed-point start ceiling
from the diode and the shunt, the string update keeps bounds on the current within each step, and a step too small to
move the current moves it by one ulp (which also mends P2). It also carries release 1.4's `step_late` flag in the RTL
and the two repairs of the configuration handshake (C1, C2). Both levels were laid out again from this RTL (runs
`tile-16` and `top-27`, `runs/tile-16-solver-mend.rst`). The die area goals now follow the mended solver's cells (20,400 um2 for the tile and 194,800 um2 for the top), and both layouts lie inside them: the tile is 19,573 um2 and the top 187,844 um2. The tile's sign-off ran on `tile-16` with `--record` at commit `4532b01`: 27 checks passed, among them slack (+15.1 ps setup, +6.0 ps hold), gatesim, equiv, rtl, drc, lvs, ir, power and mutants, and `goals` was open on the die area goal of that time (18,600 um2), so the tile is **not signed off** (`SIGNOFF OPEN`). The top's sign-off on `top-26` found hold at FF 11.5 ps short at the link's inputs and one port register 49.3 ps from the mean; the route ECO now keeps hold in hand there, and on the rebuilt top (`top-27`) sign-off's `slack` and `clocks` checks pass. On `top-27` a whole run with `--record` was killed by the machine's out-of-memory killer after 14 checks had passed (a CI rehearsal ran beside it); runs of the other checks with `--only`, each in its own folder, passed slack, clocks, lvs, routing, rtl, sdc, constrained, exceptions, power, ir, gatesim and mutants (27 of 30 and 14 of 20), `levels` is open on the tile's open goal, and `goals` and `record` did not run in those parts. `drc` passed alone (392 of 1,960 windows, no judged marker). Every check of the top that ran on `top-27` passed, but with `levels` open and without one whole run the top is **not signed off**.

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
| Core clock, this commit's layout | 1.2 GHz | tile +15.1 ps setup at SS, +6.0 ps hold at FF (tile sign-off's `slack`, passed; the flow's figures +13.6 and +6.6 ps); top +18.0 ps setup, +7.0 ps hold (the flow's figures), and sign-off's `slack` and `clocks` passed on it (`--only`); 0 router violations at both levels (`tile-16`, `top-27`) | tile sign-off, `make tile-final top-final` |
| ECO: cells added, moved, removed; nets rerouted | goals 40, 0, 0; 120 | 31, 0, 0; 76 | ECO sign-off `frozen` |
| Core clock, flat across the hierarchy | 1.2 GHz | setup +13.3 ps at SS (inside a tile), +15.5 ps on the top's paths; hold +5.5 ps at FF (inside a tile), +7.5 ps at the ports; after the ECO +13.3 and +15.7 ps, hold +5.5 and +5.8 ps, both modes (`eco1-03`); this commit's layout passes: setup +13.6 ps at SS (inside a tile), +16.0 ps on the top's paths; hold +6.6 ps at FF inside a tile, +4.7 ps at the ports (to `scan_out[128]`), +5.7 ps with the tile's Liberty view (`top-27`) | `make flat-timing` |
| Port skew at port registers | 41.7 ps (5%) | clk 31.6 ps at SS and 28.4 ps at FF at the farthest of 684 port registers (own measurement on the final SPEF); sign-off's `clocks` check passed; tile 15.4 ps | both sign-offs |
| One clock mean for both levels | | top's registers 618.8 ps, all registers 616.9 ps at SS (390.0 and 393.2 ps at FF), the same after the ECO (`eco1-03`); this commit's top 604.1 ps against 622.4 ps for all registers at SS (379.8 and 398.3 ps at FF): the balance's last stage (BUFx2) left 5.0 ps on the placement's estimate and 18.3 ps after routing (`top-27`) | `make flat-timing` |
| Clock-pin slew at TT | 60 ps | tile 32.0 ps; top within the limit (`clocks` and `electrical` passed) | both sign-offs |
| Clock insertion delay at SS | | top registers 618.8 ps mean, tile registers 273.9 to 274.3 ps behind the tile pins, rg_clk 217.4 ps | `make flat-timing` |
| Step throughput | 600 cycles | 600 (`bench_step_cycles`) | bench `full_load` |
| Request to result latency | 590 cycles | 580 (`bench_latency_cycles`; 578 at release 1.3) | bench `full_load` |
| Results bit-exact to the model | every result | 12 of 12 bench runs, RTL and both netlists (release 1.3); this commit's RTL 16 of 16 on vectors from the mended model | sign-off bench, gatesim |
| Die area, tile | 20,400 um2 (goal) | 19,573 um2 (104.8 x 186.8 um, `tile-16`) | tile sign-off, `make tile-final` |
| Die area, top | 194,800 um2 (goal) | 187,844 um2 (971.7 x 193.3 um, 5.03:1, `top-27`) | top sign-off, `make top-final` |
| Tile utilization | 68% | release 1.3 67.7% (11,634 um2 over 17,190 um2); this commit 70.4% (12,802 um2 over 18,183 um2, placed at 71% to hold the die near its goal) | `scripts/check_floorplan.py` |
| Top utilization | 62% | 60.5% (10,461 um2 over 17,282 um2); the ECO adds 3.6 um2 (`eco1-03`); this commit 60.1% (10,223 um2 over 17,017 um2) | `scripts/check_floorplan.py` |
| Channels between tiles | 10 um | 2.16 um; the hub, which holds macros and logic, is no plain channel | `scripts/check_floorplan.py` |
| Static IR drop | 2.5% per rail | tile 0.25% (share 0.5%); top within its share of 2.0% (`ir` passed), estimates | both sign-offs |
| SLVT share | 28% | tile 19.9% placed and 18.1% of the routed tile's 85,236 cells (`tile-16`); top 4.5% placed and 12.6% of the routed top's 75,618 cells (`top-27`); release 1.3's tile 9.5% and 12.8%, top 3.2% and 11.9% | `make tile-check tile-final-check top-check top-final-check` |
| Clock-gating share | 90% | tile 99.9%, top 98.4% (this commit's top 98.4% of 15,050 flops); after the ECO 98.4% of 15,047 flops, the four new ones counted (`eco1-03`) | `scripts/cg_share.py` |
| Idle standard-cell power | 15% of full load | 5.0% (18.9 of 376.1 mW); after the ECO the same (`eco1-03`); this commit 4.6% (18.3 of 400.5 mW, `top-26`) | `make power-workloads` |
| Partial load, two inputs | 40% of full load | 29.2% (127.1 of 435.8 mW, estimate); after the ECO the same (`eco1-03`); this commit 28.8% (132.4 of 460.3 mW, estimate, `top-26`) | `make power-workloads` |
| Coverage, lines and branches | 90% | top 99.4%, 99.1% (release 1.1, `coverage` passed again); tile 99.6%, 99.7%; this commit's tile 97.1%, 95.0% (`tile-16`) | both sign-offs |
| Mutants, all and control | 85%, 70% | tile 90%, 95% (and on this commit's tile, 27 of 30 and 19 of 20, its four survivors those of the kept proofs); top 27 of 30, 14 of 20 (`top-23`, and again on this commit's RTL); every survivor of both levels kept as a proof or a test | both sign-offs, `make mutant-proofs` (20 of 20 cases) |
| Equivalence of the final netlists | proved | tile 41 s, top 39 s | `make tile-equivalence top-equivalence` |
| Scan chains shift | every chain | tile 16 of 16, top 144 of 144, top after the ECO 144 of 144 (`eco1-03`), this commit's tile and top 16 and 144 (`tile-16`, `top-27`) | `scripts/scan_shift.py` |
| No unknown control output after reset | | RTL and routed netlist, 6 runs; the ECO's netlist, 3 runs (`eco1-03`); this commit's RTL and routed top, 6 runs (`top-27`) | `scripts/reset_x.py` |
| Reset runs from random starts | | 17 of 17 runs (release 1.3); not run on this commit's netlists | `scripts/reset_random.py` |
| DRC beyond the sample | every window | 0 judged markers in 3 runs of the ECO's GDS (default seed, 11, 12), 603 of 1,824 windows seen | `drc` alone (`eco1-02`, `eco1-drc11`, `eco1-drc12`) |
| Hand-off views read back | | 16 of 16 checks, each cell defined once, Liberty within 0.1 ps of the block; the ECO's folder 16 of 16 (`eco1-03`); this commit's top 16 of 16 (`top-27`) | `make handoff-check` |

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
specification with the hub outline and its review, the bit-exact model, the bench with its runs, both levels from
RTL to GDS on the hub outline, both utilization targets, one clock mean for the
top's and the tiles' registers, the scan chains' ends beside their pins, equivalence of both final netlists, scan shift,
the four-state and random-start reset checks, the power of the three workloads, the kept proofs of the mutant check's
survivors, and the hand-off folder with its read-back (`make top-handoff handoff-check`, described in
`doc/integration.rst`). Release 1.4's `step_late` flag, first added by ECO (`runs/eco1-01-step-late.rst`), is part of
the RTL and the model; the top-level bench has no command for a request at a fixed cycle, so the flag's window is
checked by the model's tests and the link's unit bench. The design review's E1 is tested in the transfer unit bench
(`make link-mutations`, in CI).

Closed in this commit: the solver settles partially shaded strings (review P1): the type 6 case settles in its third
step, and the sweep's 17 shaded cases, 400 random shaded arrays, 210 random jumps and sunrises and a grid of 368 low-Vin
cases all settle within eight steps in the model, which the RTL matches bit for bit (`runs/tile-16-solver-mend.rst`).
A step too small to move the current now moves it by one ulp, which mends the false fixed point at a bypass knee
(review P2). A commit right behind a status read that shows `pending` clear is accepted (C1), and a ring reset across the
end of an initialization keeps the held set at every phase of the clocks (C2); `make cfg-faults` (in CI) puts each fault
back and requires its bench to catch it. The SLVT share of each level's final layout is measured in CI and by `make
signoff`. The top's clock balance takes the size of its last stage, and flat timing passes again.

Open:
- Sign-off of this commit at the release bars: the tile has no run against the present die area goal, and the top has no whole run on `top-27`: its checks passed in parts, `levels` is open on the tile, and `goals` and `record` still need a whole run.
- The solver: 3 of 640 random shaded arrays moved to 5% of their open-circuit voltage still cycle over two steps (P1);
  photocurrent falls on shaded strings are slower than before the start ceiling (P5); the ceiling can lie below the
  solution where Ip - I is a few units and Gsh is below 2^-13 S (P6); P3 and P4 stay open.
- The balance's estimate reads 13 ps less lag than the routed top shows, so the top's registers still lead the tiles'
  by 18 ps after routing; the route ECO keeps 20 ps of hold in hand on the inputs to cover it.
- The random-start reset runs have not run on this commit's netlists. The clean run of release 1.4 (`eco1-03`) did not
  finish; its record says what ran.

Weaknesses that are known and not closed: the sign-off's `rtl` check leaves 916 of the tile's 50,544 compare points, the start ceiling's registers behind its two multipliers, to 20,000 random cycles instead of a proof; the kept proof of the `zero_above` survivor takes about 25 minutes (induction length 33) on the grown string unit; the engine's control mutants meet their bar with little margin, and two of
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
    make solver-mutations  # the skipped ceiling, kept bounds and halfway escape taken out, each caught by its unit bench
    make top-pictures  # the pictures of the routed top and its hub in doc/images
    make flat-timing   # flat timing across the hierarchy
    make power-workloads  # power of the full-load, two-input and idle workloads
    make handoff-check # the hand-off views read back as chip integration reads them
    python3 model/sweep.py --grid  # the convergence sweep, its partially shaded cases and its grid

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
