#!/usr/bin/env python3
"""Reset runs of the pv_engine bench from random starts: every register and memory of pv_engine starts from a
drawn two-state value (and once from all ones), then the bench's reset scenarios run at the minimum reset
lengths and must pass. The full sweep of resets over a commit's transfer (reset_cross_full) runs once on the RTL,
and on a netlist only when it is asked for."""

import argparse
import json
import os
import re
import shlex
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from design_files import FormatError  # noqa: E402
from scan_shift import kit_cells, run, simulator_command, write_cell_library  # noqa: E402

SCENARIOS = ("reset_core", "reset_ring", "reset_both", "reset_cross")
FULL_SWEEP = "reset_cross_full"
SEEDS = (1, 2, 3)


def bench_sources(description, overrides):
    files = [ROOT / name for name in description["files"]]
    for override in overrides:
        matches = [k for k, path in enumerate(files) if path.name == override.name]
        if len(matches) != 1:
            raise FormatError("%s replaces no file of design.json" % override)
        files[matches[0]] = override
    return files + [ROOT / name for name in description["bench"]["files"]]


def start_options(start):
    template = os.environ.get("SIM_START", "")
    if "{start}" not in template or "{module}" not in template:
        raise FormatError("SIM_START is not set, or lacks {start} and {module} (make takes it from tools/tools.mk)")
    return shlex.split(template.format(start=start, module="pv_engine"))


def case_options(description):
    """The bench's +cases= option, which a design description with its own vectors gives in every run."""
    options = {word for entry in description["bench"]["plusargs"] for word in entry.split() if word.startswith("+cases=")}
    if len(options) > 1:
        raise FormatError("the bench's runs name several vector folders: %s" % ", ".join(sorted(options)))
    return sorted(options)


def simulate(build, files, scenario, start, extra):
    """One run from start: 'random:S' or '1'. Returns an error text or None."""
    label = "%s.%s" % (scenario, start.replace(":", ""))
    command = simulator_command() + [
        "-f", files, "--top", "pv_engine_tb", "--timescale", "1ns/1ps", "--seed", "1", "+test=%s" % scenario,
    ] + extra + start_options(start)
    status, text = run(command, build / ("%s.log" % label))
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if status != 0 or verdicts != ["PASS"]:
        errors = [line for line in text.splitlines() if line.startswith("BENCH ERROR")]
        return "%s from %s: %s" % (scenario, start, "; ".join(errors[:3]) or "no BENCH PASS (exit %d)" % status)
    return None


def build_netlist_model(build, sources, jobs):
    """The netlist is too large for the event simulator in the time a run has, so it is compiled once;
    its starts then come from the compiled model's own reset values (random by seed, or all ones)."""
    command = shlex.split(os.environ.get("SIM_VERILATE", ""))
    if not command:
        raise FormatError("SIM_VERILATE is not set (make takes it from tools/tools.mk)")
    command += ["--binary", "--timing", "--top-module", "pv_engine_tb", "--timescale", "1ns/1ps",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                "--build-jobs", str(jobs), "--Mdir", str(build / "obj"), "-o", "pv_engine_tb"]
    status, text = run(command + [str(source) for source in sources], build / "model.log")
    binary = build / "obj" / "pv_engine_tb"
    if status != 0 or not binary.is_file():
        raise FormatError("the netlist model did not build (exit %d, log %s)" % (status, build / "model.log"))
    return binary


def simulate_compiled(build, binary, scenario, start, extra):
    label = "%s.%s" % (scenario, start.replace(":", ""))
    if start == "1":
        options = ["+verilator+rand+reset+1"]
    else:
        options = ["+verilator+rand+reset+2", "+verilator+seed+%s" % start.split(":")[1]]
    status, text = run([binary, "+test=%s" % scenario] + extra + options, build / ("%s.log" % label))
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if status != 0 or verdicts != ["PASS"]:
        errors = [line for line in text.splitlines() if line.startswith("BENCH ERROR")]
        return "%s from %s: %s" % (scenario, start, "; ".join(errors[:3]) or "no BENCH PASS (exit %d)" % status)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, action="append", help="seeds of the random starts (default 1, 2, 3)")
    parser.add_argument("--scenario", action="append", choices=SCENARIOS + (FULL_SWEEP,),
                        help="scenarios to run (default: %s, and %s once)" % (", ".join(SCENARIOS), FULL_SWEEP))
    parser.add_argument("--no-full", action="store_true", help="leave out %s" % FULL_SWEEP)
    parser.add_argument("--override", action="append", default=[], type=Path, metavar="FILE",
                        help="use FILE in place of the design.json file of the same name")
    parser.add_argument("--design", default="design.json", help="design description of the RTL and the bench")
    parser.add_argument("--netlist", help="run this netlist of pv_engine in place of the RTL")
    parser.add_argument("--tile-netlist", default="build/pv_tile/6_final.v", help="the tile's netlist, with --netlist")
    parser.add_argument("-j", type=int, default=4, help="runs at once")
    parser.add_argument("--build", default="build/scan/reset_random")
    args = parser.parse_args()

    started = time.monotonic()
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    description = json.loads((ROOT / args.design).read_text())
    extra = case_options(description)

    # the RTL instantiates the kit's clock gate, and a netlist any cell
    library = build / "cells.v"
    write_cell_library(kit_cells(), library)
    if args.netlist:
        if args.override:
            raise FormatError("--override replaces RTL files and has no meaning with --netlist")
        sources = [library, ROOT / args.netlist, ROOT / args.tile_netlist]
        sources += [ROOT / name for name in description["bench"]["files"]]
    else:
        sources = [library] + bench_sources(description, [ROOT / path for path in args.override])
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print("FAIL: missing %s" % ", ".join(missing))
        return 1
    files = build / "files.f"
    files.write_text("".join("%s\n" % source for source in sources))

    seeds = args.seed or list(SEEDS)
    scenarios = args.scenario or list(SCENARIOS)
    runs = [(scenario, "random:%d" % seed) for scenario in scenarios if scenario != FULL_SWEEP for seed in seeds]
    runs += [(scenario, "1") for scenario in scenarios if scenario != FULL_SWEEP]
    if (not args.scenario and not args.no_full and not args.netlist) or FULL_SWEEP in scenarios:
        runs.append((FULL_SWEEP, "random:%d" % seeds[0]))

    if args.netlist:
        binary = build_netlist_model(build, sources, max(1, args.j))
        work = lambda item: simulate_compiled(build, binary, *item, extra)  # noqa: E731
    else:
        work = lambda item: simulate(build, files, *item, extra)  # noqa: E731
    with ThreadPoolExecutor(max_workers=max(1, args.j)) as pool:
        results = list(pool.map(work, runs))
    errors = [error for error in results if error]

    print("%.0f s" % (time.monotonic() - started))
    if errors:
        for error in errors:
            print("  " + error)
        print("FAIL: reset runs from random starts, %d of %d runs" % (len(errors), len(runs)))
        return 1
    print("PASS: reset runs from random starts, %d runs of the %s" % (len(runs), "netlist" if args.netlist else "RTL"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FormatError, OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
