# pv_engine

`pv_engine` is the solar-array model of a power-electronics hardware-in-the-loop simulator chip. Every 500 ns step it
takes the voltages of eight DC inputs from the converter solver and returns, for each input, the current and the
incremental conductance of its four strings of 20 modules, solved by four warm-started Newton iterations per string with
ideal bypass diodes on every cell substring. It is built in ASAP7 at 1.2 GHz as eight hardened solver tiles (`pv_tile`)
and a top level with the link, the Norton sum, a frame store of eight SRAMs, the feeder and a register ring.

![The routed top: eight tiles in a row, the hub between tiles 3 and 4 with the two frame memory columns, and the wires of the strips and the hub](doc/images/pv_engine.png)

This commit is **not signed off**. It mends a third fault of the solver's bounds for partially shaded strings in the
specification, the model and the RTL, bit for bit (design review P9): a low bound taken where SV, which sums one
Newton step of each substring, overstated the string voltage held strings off their solution past step 8. Iteration 0
of a fresh step now takes no low bound, and a substring whose start was lowered to its ceiling withholds it as one above
its photocurrent does. The type 2 strings moved to 680.97 V settle in step 5 and the type 3 strings at the gsh limit
moved to 762.41 V in step 8, at every phase of the refresh; every start state of the grid settles within four steps
and every limit case within three. The review of the mend found a slower case that it causes (P10) and large Vin jumps
at the gsh limit that miss the eight-step rule with or without it (P11); both are open. The tile was laid out again
(`tile-18`, `runs/tile-18-solver-third-mend.rst`): 106.65 x 190.08 um, 20,272 um2 against its goal of 20,400 um2, setup
+11.3 ps and hold +8.6 ps in the flow. The top on it (`top-29`, 986.04 x 196.56 um, 193,816 um2 against 194,800 um2)
misses setup by 100.9 ps on three link inputs and is not closed. One `make signoff` ran from a clean checkout of `7f2c314` with an empty `build/`: the layouts came out as in the development build, the tile's release run gave **SIGNOFF PASS** (29 checks; rerun alone with the same make target after its first run lost the routing, power and IR checks to the out-of-memory killer while a mutant run of the top ran beside it), and every own script passed but flat timing, which fails the top's setup (-127.8 ps). The top's release run in the same checkout fails `slack` (the open setup item, -114.1 ps), `electrical` (51 pins over the slew limit at SS) and `clocks` (port skew 64.7 ps against 41.7 ps, clock slew 97.3 ps at TT) and passed 22 other checks, among them lvs, rtl, equiv, bench (16 of 16), gatesim (24 of 24), coverage, power, ir and routing; drc, mutants, levels, goals and record were still running after 78 minutes and were stopped so that this commit could land. Since `7f2c314` only documents, records and one model comment have changed.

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
| Core clock, this commit's layout | 1.2 GHz | tile +14.7 ps setup at SS, +8.6 ps hold at FF (sign-off's `slack`, passed); flow figures tile +11.3 ps, +8.6 ps, top **-100.9 ps** setup (23 endpoints, three link inputs worst) and +1.6 ps hold; the top's sign-off **-114.1 ps** setup (36 endpoints); 0 router violations at both levels (`tile-18`, `top-29`) | both sign-offs, `make tile-final top-final` |
| ECO: cells added, moved, removed; nets rerouted | goals 40, 0, 0; 120 | 31, 0, 0; 76 | ECO sign-off `frozen` |
| Core clock, flat across the hierarchy | 1.2 GHz | setup +13.3 ps at SS (inside a tile), +15.5 ps on the top's paths; hold +5.5 ps at FF (inside a tile), +7.5 ps at the ports; after the ECO +13.3 and +15.7 ps, hold +5.5 and +5.8 ps, both modes (`eco1-03`); the previous commit's layout passed: setup +7.6 ps at SS (inside a tile), +19.9 ps on the top's paths; hold +9.2 ps at FF inside a tile, +2.8 ps at the ports, +7.5 ps with the tile's Liberty view (`top-28`); on `top-29` flat setup fails, -127.8 ps at SS with 55 endpoints, the worst from ports (from the clean checkout of `7f2c314`) | `make flat-timing` |
| Port skew at port registers | 41.7 ps (5%) | release 1.3: clk 31.6 ps at SS and 28.4 ps at FF at the farthest of 684 port registers (own measurement on the final SPEF); `top-29` 64.7 ps at SS at `u_link.step_vin[53]` (173 of 700 port registers over, sign-off's `clocks` failed); tile 9.8 ps (`tile-18`) | both sign-offs |
| One clock mean for both levels | | top's registers 618.8 ps, all registers 616.9 ps at SS (390.0 and 393.2 ps at FF), the same after the ECO (`eco1-03`); this commit's top 604.1 ps against 622.4 ps for all registers at SS (379.8 and 398.3 ps at FF): the balance's last stage (BUFx2) left 5.0 ps on the placement's estimate and 18.3 ps after routing (`top-27`) | `make flat-timing` |
| Clock-pin slew at TT | 60 ps | tile 30.9 ps (`tile-18`); top within the limit at release 1.3, **97.3 ps** at `u_bcast.g_pair[0].band_vin[45]` on `top-29` (7 pins over) | both sign-offs |
| Clock insertion delay at SS | | release 1.3: top registers 618.8 ps mean, tile registers 273.9 to 274.3 ps behind the tile pins, rg_clk 217.4 ps; `tile-18` 294.1 ps mean behind its pin (sign-off) | `make flat-timing`, tile sign-off |
| Step throughput | 600 cycles | 600 (`bench_step_cycles`) | bench `full_load` |
| Request to result latency | 590 cycles | 580 (`bench_latency_cycles`; 578 at release 1.3) | bench `full_load` |
| Results bit-exact to the model | every result | 12 of 12 bench runs, RTL and both netlists (release 1.3); this commit's RTL 16 of 16 runs on vectors from the mended model, and the tile's netlists 22 of 22 in its gate-level runs (`tile-18`, release run from the clean checkout of `7f2c314`) | sign-off bench, gatesim |
| Die area, tile | 20,400 um2 (goal) | 20,272 um2 (106.65 x 190.08 um, `tile-18`) | tile sign-off, `make tile-final` |
| Die area, top | 194,800 um2 (goal) | 193,816 um2 (986.04 x 196.56 um, 5.02:1, `top-29`) | `make top-final` |
| Tile utilization | 68% | 68.0% (12,826 um2 over 18,870 um2, `tile-18`); release 1.3 67.7% | `scripts/check_floorplan.py` |
| Top utilization | 62% | 60.5% (10,439 um2 over 17,259 um2, `top-29`); release 1.3 60.5% | `scripts/check_floorplan.py` |
| Channels between tiles | 10 um | 2.16 um; the hub, which holds macros and logic, is no plain channel | `scripts/check_floorplan.py` |
| Static IR drop | 2.5% per rail | tile 0.29% (share 0.5%, `tile-18`); top within its share of 2.0% at release 1.3 (`ir` passed), estimates | both sign-offs |
| SLVT share | 28% | tile 18.8% placed of 79,443 cells and 18.8% of the routed tile's 87,926 cells (`tile-18`); top 5.4% placed of 61,006 and 9.0% of the routed top's 79,007 cells (`top-29`) | `make tile-check tile-final-check top-check top-final-check` |
| Clock-gating share | 90% | tile 99.9% of 16,768 flops, top 98.4% of 15,050 flops (`tile-18`, `top-29`) | `scripts/cg_share.py` |
| Idle standard-cell power | 15% of full load | 5.0% (18.9 of 376.1 mW, release 1.3); the previous commit 4.9% (19.5 of 396.2 mW, `top-28`); this commit 4.1% (17.6 of 424.2 mW, `top-29`, from the clean checkout of `7f2c314`) | `make power-workloads` |
| Partial load, two inputs | 40% of full load | 29.2% (release 1.3, estimate); the previous commit 28.9% of the standard cells (114.6 of 396.2 mW) and 29.0% in all (132.2 of 456.0 mW, estimate, `top-28`); this commit 28.3% of the standard cells (120.2 of 424.2 mW) and 28.5% in all (137.8 of 484.1 mW, estimate, `top-29`) | `make power-workloads` |
| Coverage, lines and branches | 90% | top 99.4%, 99.1% (release 1.1, `coverage` passed again on the previous commit); this commit's RTL: top 97.9%, 96.0% (`coverage` alone), tile 97.2%, 94.9% (`tile-18` release run) | both sign-offs |
| Mutants, all and control | 85%, 70% | tile 28 of 30 and 19 of 20 (`tile-18` release run), its survivors those of kept proofs; top 29 of 30 and 18 of 20 on this commit's RTL (`mutants` alone), its three survivors those of kept proofs; survivor 94 of the previous commit's run has a kept proof (`ceiling_stage3_enable`) | both sign-offs, `make mutant-proofs` (22 of 22 cases, from the clean checkout of `7f2c314`) |
| Equivalence of the final netlists | proved | tile 31 s (`tile-18`), top 16 s (`top-29`) | `make tile-equivalence top-equivalence` |
| Scan chains shift | every chain | tile 16 of 16 (1,048 flops each), top 144 of 144 (`tile-18`, `top-29`, from the clean checkout of `7f2c314`) | `scripts/scan_shift.py` |
| No unknown control output after reset | | RTL and routed netlist, 6 runs (`top-29`, from the clean checkout of `7f2c314`) | `scripts/reset_x.py` |
| Reset runs from random starts | | 17 of 17 runs (release 1.3); the first mend's netlists 8 of 8 (commit `683ed79`, 3,093 s); the previous commit 8 of 8 runs (`top-28`, 9,264 s); this commit 8 of 8 runs (`top-29`, from the clean checkout of `7f2c314`, 2,822 s) | `scripts/reset_random.py` |
| DRC beyond the sample | every window | 0 judged markers in 3 runs of the ECO's GDS (default seed, 11, 12), 603 of 1,824 windows seen | `drc` alone (`eco1-02`, `eco1-drc11`, `eco1-drc12`) |
| Hand-off views read back | | 16 of 16 checks, each cell defined once, Liberty within 0.1 ps of the block (`top-29`, from the clean checkout of `7f2c314`) | `make handoff-check` |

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

Closed in this commit: the third mend of the solver (design review P9). Iteration 0 of a fresh step takes no low
bound, and a substring whose start was lowered to its ceiling withholds it. The model's sweep with the grid passes 940
of 940 cases, among them 48 random shaded arrays moved to a new Vin and run at each of the eight phases of the refresh
(with each type's gsh and at 2^-10 S), the two cases of P9 by name at every phase, the 640 arrays at 5% of open
circuit, the 80 arrays at the gsh limit and the falls and rises counted against release 1.4's iteration (41 and 469
strings miss, against 70 and 568). Every start state of the grid settles within four steps and every limit case within
three. The model tests of both cases, of the grid's low-light changes and of the two rules fail on the model before
the mend, and so does the `sweep` bench run's new part (the type 2 case on inputs 0 to 3, the type 3 case on inputs 4
to 7, each checked in step 8 of its move). `make solver-mutations` takes each new rule out of the RTL, and its unit
bench catches it. The top's mutant survivor 94 (the start ceiling's stage-3 enable held at 1) has a kept proof under
the lane's enable chain. The tile meets its timing and area goal on the outline that the specification's rule derives.

Open:
- The top is not closed: `top-29` misses setup by 100.9 ps on three link inputs (`lk_in_data[162]` to `[164]`), 23
  endpoints in all, and is listed in `signoff/pending` as the sign-off item `slack:setup/func/SS`, which the flow gate reads too. Their port registers stand 127 um east of
  the pins, beside the broadcast that they feed, and clock 50 ps before the port reference at SS and 97 ps after it at
  FF, so the hold padding that FF asks for costs setup at SS. Routing and extracting the moved clock nets again in the
  route ECO (-81.8 ps) and placing the link's registers in the north strip over their pins (-171.4 ps) did not close
  it. The strip placement of the band registers is undone by the scan swap that follows it, so the band registers
  stand where the placer puts them.
- Sign-off at the release bars: the tile passes; the top's release run on `top-29` fails `slack`, `electrical` and `clocks` (see the first paragraph), so its clock tree on the new floorplan needs work beside the link inputs' setup.
- The solver: P10 (the ceiling rule withholds sound low bounds: seed 128 at 248.15 K and the gsh limit, moved to
  43.82 V, settles in step 9 against step 6 before the mend, and low-Vin settling takes 3.81 steps on average against
  3.63) and P11 (at the gsh limit, Vin jumps between 0 V and 90 to 99.5% of open circuit miss the eight-step rule in
  57 of 96 runs, as before the mend) have no test yet. P3 stays open (1 A photocurrent steps on mixed-scale types need
  a second step). Rises of 2 to 15% of the irradiance miss the four-iteration rule on 469 of 800 strings (568 with
  release 1.4's iteration), and falls on 41. Below the gsh limit, at 2^-12 S, 3 of 40 random arrays with a refresh
  settle only in step 9 or 10.
- The balance's estimate reads about 13 ps less lag than the routed top shows, so the top's registers lead the tiles'
  after routing; the route ECO keeps 20 ps of hold in hand on the link and frame inputs and 40 ps on the top's own scan
  outputs to cover it.

Weaknesses that are known and not closed: the widened ceiling's saturation at 2^17 - 1 units (Ip above 31 A) is
reached by no test; a one-ulp move can leave low above high, and such crossed bounds now last until Vin or the terms
change, which by reasoning never holds the current and was seen only with synthetic lane outputs; the sign-off's `rtl` check leaves 914 of the tile's 50,652 compare points, the start ceiling's registers behind its two multipliers, to 20,000 random cycles instead of a proof; the kept proof of the `zero_above` survivor takes about 25 minutes (induction length 33) on the grown string unit; the engine's control mutants meet their bar with little margin, and three of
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
    make solver-mutations  # the widened ceiling, kept bounds, halfway escape and both low-bound rules taken out, each caught by its unit bench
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
