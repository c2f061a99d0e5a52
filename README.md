# pv_engine

`pv_engine` is the solar-array model of a power-electronics hardware-in-the-loop simulator chip. Every 500 ns step it
takes the voltages of eight DC inputs from the converter solver and returns, for each input, the current and the
incremental conductance of its four strings of 20 modules, solved by four warm-started Newton iterations per string with
ideal bypass diodes on every cell substring. It is built in ASAP7 at 1.2 GHz as eight hardened solver tiles (`pv_tile`)
and a top level with the link, the Norton sum, a frame store of eight SRAMs, the feeder and a register ring.

![The routed solver tile](doc/images/pv_tile.png)

The design is **not signed off**: the tile passes its whole sign-off run, and the top fails it on the slew of about ten
long nets and on clock quality at a few registers, listed below and in `signoff/pending`. The RTL is frozen at
`41001b5`.

## Targets and results

Figures come from the runs named in each row: the tile's layout `tile-08` (commit `3fcf828`, unchanged since) with its
whole sign-off run at commit `62dd9a2`, and the top's layout `top-08` (commit `f3abd9a`) with its whole sign-off run,
flat timing and workload power at commit `423cd34`. `runs/runs.csv` lists every run. The SS corner is 0.63 V and 100 C
with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile | 1.2 GHz | setup +13.6 ps at SS, hold +5.1 ps at FF | tile sign-off |
| Core clock, top | 1.2 GHz | setup +13.0 ps at SS, hold +2.2 ps at FF (flow: +22.9 and +6.0) | top sign-off |
| Core clock, flat across the hierarchy | 1.2 GHz | setup +10.6 ps, hold +5.2 ps, both modes | `make flat-timing` |
| Clock tree, top | port skew 41.7 ps (5%) | mean insertion 508 ps at SS (top's registers 513 ps, tile registers 260 ps behind their pins); skew 99.6 ps; port skew 55.0 ps at 3 registers (open) | `make flat-timing`, top sign-off |
| Step throughput | 600 cycles | 600 (`bench_step_cycles`), a commit under load included | bench `full_load` |
| Request to result latency | 590 cycles | 578 (`bench_latency_cycles`) | bench `full_load` |
| Results bit-exact to the model | every result | 11 of 11 bench runs, RTL and both netlists | sign-off bench, gatesim |
| Tile utilization | 68% | 68.2% | `tile-06` |
| Top utilization | 62% | 60.7% | `top-07`, `scripts/check_floorplan.py` |
| Channels between tiles | 10 um | 4.31 to 8.63 um | `top-07` |
| Static IR drop | 2.5% per rail | tile 0.33% (share 0.5%) and top 1.29% (share 2.0%), 1.62% together (estimate) | both sign-offs |
| SLVT share | 28% | tile 14.7%, top 4.7% | `scripts/slvt_share.py` |
| Clock-gating share | 90% | tile 99.9%, top 98.4% | `scripts/cg_share.py` |
| Idle standard-cell power | 15% of full load | 4.5% (16.5 of 367.6 mW) | `make power-workloads` |
| Partial load, two inputs | 40% of full load | 28.8% (123.1 of 427.3 mW, estimate) | `make power-workloads` |
| Coverage, lines and branches | 90% | 99.4%, 99.1% | top sign-off |
| Mutants, all and control | 85%, 70% | engine 27 of 30, 14 of 20; tile 27 of 30, 18 of 20 | `runs/engine-03-mutants.rst` |
| Scan chains shift | every chain | tile 16 of 16, top 144 of 144 | `scripts/scan_shift.py` |
| No unknown control output after reset | | passes on the RTL and the routed netlists | `scripts/reset_x.py` |

Power figures are at the typical corner over each workload's sustained block, from a simulation of the routed netlists
with both levels' extracted parasitics. Figures that include the memories rest on their typical-only models and are
estimates, as are the IR figures, which use the limits' 3 mW a frame memory.

## Closed and open

Closed: the specification with the outline derived from synthesis, the bit-exact model, the frozen RTL of both levels,
the bench with its eleven runs, the tile from RTL to GDS with SIGNOFF PASS, the top from RTL to GDS with its hand-off
folder (`make top-handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order), the flow gate of both
levels, equivalence of the tile's final netlist (22 to 55 s), scan shift and the four-state reset check on both netlists, flat
timing and the power of the three workloads.

Open, each in `signoff/pending` with its figure and cause:

- the top's slew at 10 pins of long nets that cross the tile row through the centre channel, up to 249.6 ps against
  200 ps at SS (`electrical`);
- the top's clocks: port skew of 55.0 ps against 41.7 ps at 3 of 695 port registers (`u_cfg.init_done` and its
  neighbours on a late branch of the south trunk), and clock-pin slew of 84.8 ps against 60 ps at 9 of 15,043 clock
  pins at TT (`clocks`);
- equivalence of the top's final netlist by the project's equivalence job, which gives no answer within its budget on
  `top-08` (it proved `top-07` in 15 s); the sign-off command's own equivalence check passes on this netlist.

The top's whole run of `top-08` read the pending list before these rows were written, so it ended SIGNOFF FAIL on clocks
and electrical alone; every other check passed, DRC, LVS, IR, power, gatesim, mutants and levels among them.

## Use

    make ci            # the test command: unit tests, bench, mutants, coverage, both flows to GDS, early sign-off
    make               # both levels from RTL to GDS, and the top's hand-off folder
    make signoff       # every level rebuilt, the sign-off command on each, then the project's own scripts
    make flat-timing   # flat timing across the hierarchy
    make power-workloads  # power of the full-load, two-input and idle workloads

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
| `scripts/` | analysis scripts: floorplan check, SLVT and clock-gating shares, scan shift, reset check, flat timing, workload power, pin order, stamps |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
