# pv_engine

`pv_engine` is the solar-array model of a power-electronics hardware-in-the-loop simulator chip. Every 500 ns step it
takes the voltages of eight DC inputs from the converter solver and returns, for each input, the current and the
incremental conductance of its four strings of 20 modules, solved by four warm-started Newton iterations per string with
ideal bypass diodes on every cell substring. It is built in ASAP7 at 1.2 GHz as eight hardened solver tiles (`pv_tile`)
and a top level with the link, the Norton sum, a frame store of eight SRAMs, the feeder and a register ring.

![The routed solver tile](doc/images/pv_tile.png)

The design is **not signed off**. What is closed and what is open is listed below.

## Targets and results

Figures come from the runs named in each row; `runs/runs.csv` gives each run's commit (91c17f2 to 400573e for the
layouts, f7253c4 for the bench and mutants). The SS corner is 0.63 V and 100 C with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.2 GHz | tile: setup +13.6 ps at SS, hold +5.1 ps at FF, routed and extracted; top: routed, setup -4.3 ps at SS, hold +6.6 ps (open) | tile-08; top-06 |
| Step throughput | 600 cycles | 600 (`bench_step_cycles`), a commit under load included | bench `full_load` |
| Request to result latency | 590 cycles | 578 (`bench_latency_cycles`) | bench `full_load` |
| Results bit-exact to the model | every result | 11 of 11 bench runs pass | `signoff --only bench` |
| Tile utilization | 68% | 68.2% | tile-06 |
| Top utilization | 62% | 59.8% (open) | top-06, `scripts/check_floorplan.py` |
| Channels between tiles | 10 um | 4.3 to 8.6 um | top-06 |
| Tile static IR drop | 0.5% | 0.33% (estimate: typical-only register files) | tile-07 |
| Top static IR drop | 2.0% | 1.39% on the placed top (estimate, typical corner) | top-06 |
| SLVT share | 28% | tile 14.7%, top 3.7% | `scripts/slvt_share.py`, top-06 |
| Clock-gating share | 90% | tile 99.9%, top 98.4% | `scripts/cg_share.py` |
| Coverage, lines and branches | 90% | 99.0%, 99.0% | `signoff --only coverage` |
| Mutants, all and control | 85%, 70% | engine 26 of 30, 12 of 20; tile 24 of 30, 17 of 20 (open) | runs/engine-02-mutants.rst |
| Idle and two-input power | 15%, 40% of full load | not measured | |
| Tile power, full load | | 34.9 mW (estimate) | tile-07 |

## Closed and open

Closed: the specification, the bit-exact model, the full-size RTL of both levels, the bench with its eleven runs, the
tile's layout through detailed routing with no router violation and its final netlist proved equal to the RTL, the
tile's sign-off items for slack, electrical, clocks, placement, macros, grid, routing, power, IR, DRC and LVS, the scan
shift through all sixteen tile chains, and the top's detailed route with no router violation.

Open: the top's last 4.3 ps of setup, its final stage (fill stops on a missing filler), GDS and whole sign-off
run; the tile's mutant bar and record check; the power ratios from the three workloads; flat timing across the
hierarchy. Each miss stands in `signoff/pending` with its figure and cause. RTL freeze has not been declared.

## Use

    make ci            # the test command: unit tests, bench, mutants, coverage, both flows, early sign-off
    make tile-final    # the tile from RTL to GDS
    make top-place     # the top through placement
    make signoff-tile  # the tile's whole sign-off run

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
| `scripts/` | analysis scripts: floorplan check, SLVT and clock-gating shares, stamps |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
