#!/usr/bin/env python3
"""Four-state reset check of pv_engine: from an unknown state, the resets at their minimum lengths must leave
no control output unknown, in the RTL and in a netlist."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from design_files import FormatError  # noqa: E402
from scan_shift import MEMORY_MODELS, kit_cells, run, simulator_command, write_cell_library  # noqa: E402

TESTBENCH = ROOT / "tests" / "scan" / "pv_reset_x_tb.sv"
SCENARIOS = ("both", "core", "ring")
CORE_RESET_CYCLES = 32
RING_RESET_CYCLES = 4


def design():
    return json.loads((ROOT / "design.json").read_text())


def clock_periods_ps(description):
    periods = {clock["port"]: int(round(clock["period_ns"] * 1000)) for clock in description["clocks"]}
    if set(periods) != {"clk", "rg_clk"}:
        raise FormatError("design.json gives clocks %s, not clk and rg_clk" % sorted(periods))
    return periods


def rtl_sources(description, overrides):
    files = [ROOT / name for name in description["files"]]
    for override in overrides:
        matches = [k for k, path in enumerate(files) if path.name == override.name]
        if len(matches) != 1:
            raise FormatError("%s replaces no file of design.json" % override)
        files[matches[0]] = override
    return files


def simulate(label, sources, build, periods, cycles, scenario, netlist):
    build.mkdir(parents=True, exist_ok=True)
    files = build / "files.f"
    files.write_text("".join("%s\n" % source for source in sources))
    command = simulator_command() + [
        "-f", files, "--top", "pv_reset_x_tb", "--timescale", "1ns/1ps",
        "-GCLK_PERIOD_PS=%d" % periods["clk"], "-GRG_PERIOD_PS=%d" % periods["rg_clk"],
        "-GCORE_RESET_CYCLES=%d" % CORE_RESET_CYCLES, "-GRING_RESET_CYCLES=%d" % RING_RESET_CYCLES,
        "-GCYCLES=%d" % cycles, "+scenario=%s" % scenario,
    ]
    if netlist:
        command.append("-nospecify")
    status, text = run(command, build / ("%s.log" % scenario))
    for line in text.splitlines():
        if line.startswith("reset x:") or re.match(r"\w+ is \S+ at \w+ edge", line):
            print("  " + line)
    summary = re.search(r"reset x: scenario (\w+), (\d+) clk and (\d+) rg_clk edges, (\d+) unknown", text)
    if not summary:
        print(text[-2000:])
        return "%s, %s: no summary (exit %d)" % (label, scenario, status)
    if status != 0 or summary.group(4) != "0":
        return "%s, %s: %s unknown control outputs" % (label, scenario, summary.group(4))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="also run this netlist of pv_engine (build/pv_engine/6_final.v)")
    parser.add_argument("--tile-netlist", default="build/pv_tile/6_final.v", help="the tile's netlist, with --netlist")
    parser.add_argument("--no-rtl", action="store_true", help="run the netlist only")
    parser.add_argument("--override", action="append", default=[], type=Path, metavar="FILE",
                        help="use FILE in place of the design.json file of the same name")
    parser.add_argument("--scenario", choices=SCENARIOS, action="append",
                        help="the reset that follows the power-up reset of both (default: each in turn)")
    parser.add_argument("--cycles", type=int, default=1000, help="clk cycles after each reset")
    parser.add_argument("--build", default="build/scan/reset_x")
    args = parser.parse_args()

    started = time.monotonic()
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    description = design()
    periods = clock_periods_ps(description)
    scenarios = args.scenario or list(SCENARIOS)

    # the RTL instantiates the kit's clock gate, and a netlist any cell
    library = build / "cells.v"
    write_cell_library(kit_cells(), library)

    runs = []
    if not args.no_rtl:
        sources = rtl_sources(description, [ROOT / path for path in args.override])
        runs.append(("rtl", [library] + MEMORY_MODELS + sources, False))
    if args.netlist:
        netlists = [ROOT / args.netlist, ROOT / args.tile_netlist]
        runs.append(("netlist", [library] + MEMORY_MODELS + netlists, True))
    if not runs:
        print("FAIL: nothing to simulate")
        return 1
    missing = [str(path) for _, sources, _ in runs for path in sources if not Path(path).is_file()]
    if missing:
        print("FAIL: missing %s" % ", ".join(missing))
        return 1

    errors = []
    for label, sources, netlist in runs:
        for scenario in scenarios:
            error = simulate(label, sources + [TESTBENCH], build / label, periods, args.cycles, scenario, netlist)
            if error:
                errors.append(error)

    print("%.0f s" % (time.monotonic() - started))
    if errors:
        for error in errors:
            print("  " + error)
        print("FAIL: reset check, %d of %d runs" % (len(errors), len(runs) * len(scenarios)))
        return 1
    print("PASS: reset check, %d runs" % (len(runs) * len(scenarios)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FormatError, OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
