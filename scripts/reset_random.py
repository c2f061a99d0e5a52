#!/usr/bin/env python3
"""Reset runs of the pv_engine bench from random starts: every register and memory of pv_engine starts from a
drawn two-state value (and once from all ones), then the bench's reset scenarios run at the minimum reset
lengths and must pass. The full sweep of resets over a commit's transfer (reset_cross_full) runs once."""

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


def simulate(build, files, scenario, start):
    """One run from start: 'random:S' or '1'. Returns an error text or None."""
    label = "%s.%s" % (scenario, start.replace(":", ""))
    command = simulator_command() + [
        "-f", files, "--top", "pv_engine_tb", "--timescale", "1ns/1ps", "--seed", "1", "+test=%s" % scenario,
    ] + start_options(start)
    status, text = run(command, build / ("%s.log" % label))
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
    parser.add_argument("-j", type=int, default=4, help="runs at once")
    parser.add_argument("--build", default="build/scan/reset_random")
    args = parser.parse_args()

    started = time.monotonic()
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    description = json.loads((ROOT / "design.json").read_text())

    # the RTL instantiates the kit's clock gate
    library = build / "cells.v"
    write_cell_library(kit_cells(), library)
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
    if (not args.scenario and not args.no_full) or FULL_SWEEP in scenarios:
        runs.append((FULL_SWEEP, "random:%d" % seeds[0]))

    with ThreadPoolExecutor(max_workers=max(1, args.j)) as pool:
        results = list(pool.map(lambda item: simulate(build, files, *item), runs))
    errors = [error for error in results if error]

    print("%.0f s" % (time.monotonic() - started))
    if errors:
        for error in errors:
            print("  " + error)
        print("FAIL: reset runs from random starts, %d of %d runs" % (len(errors), len(runs)))
        return 1
    print("PASS: reset runs from random starts, %d runs" % len(runs))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FormatError, OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
