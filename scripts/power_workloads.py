#!/usr/bin/env python3
"""Power of the full-load, two-input and idle workloads on the routed top and tiles, from gate-level runs of the bench."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from design_files import FormatError  # noqa: E402
from scan_shift import platform_dir, write_cell_library  # noqa: E402

WORKLOADS = ("full_load", "two_input", "idle")
DESIGN = ROOT / "design.json"
TESTBENCH = ROOT / "tb" / "pv_engine_tb.sv"
MEMORY_MODELS = sorted((ROOT / "models").glob("*.sv"))
POWER_SCRIPT = ROOT / "flow" / "lib" / "power_workload.tcl"
SDC = ROOT / "constraints" / "pv_engine.func.sdc"
SCOPE = "power_window/bench/dut"
LEAST_ANNOTATED = 0.95
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.40
TILES = 8
MEMORIES = {"fakeram_256x64": 8, "fakeregfile_128x64": 16}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)

# The harness holds the bench as a child and traces only between the first and the last request
# accepted in the bench's sustain block, the same points at which the bench prints its window.
HARNESS = """// written by scripts/power_workloads.py
`timescale 1ns/1ps
module power_window;
  pv_engine_tb bench ();
  string saif;
  realtime start_ns;
  initial begin
    if (!$value$plusargs("saif=%s", saif)) begin
      $display("POWER FAIL: no +saif file given");
      $finish;
    end
    wait (bench.sustain_left > 0 && bench.sustain_last >= 0);
    start_ns = $realtime;
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    wait (bench.sustain_left == 0);
    $display("POWER window %0.3f %0.3f checks %0d errors %0d", start_ns, $realtime, bench.checks, bench.errors);
    #0.001;
    $finish;
  end
endmodule
"""


class PowerError(Exception):
    pass


def command_from(variable):
    """A make variable's command from the environment, with leading NAME=VALUE words as its environment."""
    words = shlex.split(os.environ.get(variable, ""))
    environment = dict(os.environ)
    while words and re.match(r"^[A-Za-z_]\w*=", words[0]):
        name, _, value = words.pop(0).partition("=")
        environment[name] = value
    if not words:
        raise PowerError("%s is not set (make takes it from tools/tools.mk)" % variable)
    return words, environment


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def elapsed(start):
    return "%.0f s" % (time.monotonic() - start)


def run_pool(start, finish, jobs):
    """Run start(workload) for every workload, at most jobs at once, and finish(workload, status, start
    time) as each ends. A failure stops the others."""
    waiting = list(WORKLOADS)
    running = {}
    try:
        while waiting or running:
            while waiting and len(running) < jobs:
                name = waiting.pop(0)
                running[name] = start(name) + (time.monotonic(),)
            time.sleep(2)
            for name, (process, output, started) in list(running.items()):
                status = process.poll()
                if status is None:
                    continue
                output.close()
                del running[name]
                finish(name, status, started)
    finally:
        for process, output, _ in running.values():
            process.kill()
            process.wait()
            output.close()


# simulation model

def quiet_cell_internals(text):
    """Trace only the ports of each cell model. The annotation needs the cell pins alone, and a flop model
    has several times as many internal nets as ports."""
    def quiet(match):
        lines = match.group(0).split("\n")
        ports = [i for i, line in enumerate(lines) if re.match(r"\s*(input|output)\b", line)]
        if not ports:
            return match.group(0)
        lines.insert(ports[-1] + 1, "/*verilator tracing_off*/")
        lines.insert(len(lines) - 1, "/*verilator tracing_on*/")
        return "\n".join(lines)
    return re.sub(r"^module\s+\w+.*?^endmodule", quiet, text, flags=re.S | re.M)


def write_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def build_model(netlists, build, jobs):
    cells = set()
    for netlist in netlists:
        cells |= set(CELL.findall(netlist.read_text()))
    if not cells:
        raise PowerError("no kit cells found in %s" % ", ".join(map(str, netlists)))
    library = build / "cells.v"
    written = build / "cells.new.v"
    write_cell_library(cells, written)
    write_changed(library, quiet_cell_internals(written.read_text()))
    written.unlink()
    harness = build / "power_window.sv"
    write_changed(harness, HARNESS)

    sources = [library] + MEMORY_MODELS + list(netlists) + [TESTBENCH, harness]
    command, environment = command_from("SIM_VERILATE")
    command += ["--binary", "--timing", "--trace-saif", "--trace-underscore", "--top-module", "power_window",
                "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(jobs),
                "--Mdir", str(build / "obj"), "-o", "power_window"] + [str(source) for source in sources]
    binary = build / "obj" / "power_window"
    record = build / "obj" / "command.txt"
    wanted = shlex.join(command)
    if binary.is_file() and record.is_file() and record.read_text() == wanted \
            and all(source.stat().st_mtime < binary.stat().st_mtime for source in sources):
        print("model: %s is up to date" % binary.relative_to(ROOT))
        return binary
    start = time.monotonic()
    log = build / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        print(log.read_text()[-3000:])
        raise PowerError("the gate-level model did not build (exit %d, log %s)" % (status, log))
    record.write_text(wanted)
    print("model: %d cell kinds, built in %s" % (len(cells), elapsed(start)))
    return binary


# simulation of a workload

def bench_plusargs(workload):
    description = json.loads(DESIGN.read_text())
    for entry in description["bench"]["plusargs"]:
        words = entry.split()
        if "+test=%s" % workload in words:
            return words
    raise PowerError("%s runs no +test=%s" % (DESIGN.name, workload))


def use_design(path):
    """Take the bench and its runs from another design description, such as a patched copy's."""
    global DESIGN, TESTBENCH, MEMORY_MODELS
    DESIGN = ROOT / path
    files = [ROOT / name for name in json.loads(DESIGN.read_text())["bench"]["files"]]
    benches = [name for name in files if name.name == TESTBENCH.name]
    if len(benches) != 1:
        raise PowerError("%s names %d copies of %s" % (DESIGN, len(benches), TESTBENCH.name))
    TESTBENCH = benches[0]
    MEMORY_MODELS = sorted(name for name in files if name != TESTBENCH)


def start_simulation(binary, workload, folder):
    folder.mkdir(parents=True, exist_ok=True)
    saif = folder / "run.saif"
    if saif.exists():
        saif.unlink()
    command = [str(binary)] + bench_plusargs(workload) + ["+saif=%s" % saif]
    log = open(folder / "simulation.log", "w")
    return subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT), log


def read_window(workload, folder, status):
    text = (folder / "simulation.log").read_text(errors="replace")
    window = re.search(r"^POWER window ([\d.]+) ([\d.]+) checks (\d+) errors (\d+)$", text, re.M)
    bench_start = re.search(r"^FIGURE sustain_start_ns ([\d.]+)$", text, re.M)
    bench_end = re.search(r"^FIGURE sustain_end_ns ([\d.]+)$", text, re.M)
    if status != 0 or not window:
        raise PowerError("%s: the run ended without its window (exit %d), see %s"
                         % (workload, status, folder / "simulation.log"))
    if not bench_start or not bench_end:
        raise PowerError("%s: the bench printed no sustain window" % workload)
    start, end = float(window.group(1)), float(window.group(2))
    if abs(start - float(bench_start.group(1))) > 5e-4 or abs(end - float(bench_end.group(1))) > 5e-4:
        raise PowerError("%s: traced %.3f to %.3f ns, the bench's window is %s to %s ns"
                         % (workload, start, end, bench_start.group(1), bench_end.group(1)))
    checks, errors = int(window.group(3)), int(window.group(4))
    if checks == 0 or errors != 0:
        raise PowerError("%s: the gate-level bench had %d errors in %d checks up to the window's end"
                         % (workload, errors, checks))
    return start, end, checks


def clip_saif(source, target, start_ns):
    """Give the activity file the window's own duration. The simulator counts its DURATION and T0 from
    time zero although tracing starts at the window, which would dilute every activity. It also counts
    one toggle for every bit that is high when tracing starts, which is taken off the bits that stay
    high through the window. A bit that starts high and then toggles keeps its extra count."""
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    with open(source) as reader, open(target, "w") as writer:
        offset = None
        for line in reader:
            timescale = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
            if timescale:
                offset = round(start_ns / (int(timescale.group(1)) * units[timescale.group(2)]))
            duration = re.match(r"\(DURATION\s+(\d+)\)", line)
            if duration:
                if offset is None:
                    raise PowerError("%s gives its DURATION before its TIMESCALE" % source)
                length = int(duration.group(1)) - offset
                if length <= 0:
                    raise PowerError("%s ends before the window starts" % source)
                writer.write("(DURATION %d)\n" % length)
                break
            writer.write(line)
        else:
            raise PowerError("%s has no DURATION" % source)
        counts = re.compile(r"\(T0 (\d+)\)(.*)\(TC (\d+)\)")

        def clipped(match):
            low = int(match.group(1)) - offset
            if low < 0:
                raise PowerError("%s has a bit low for longer than the window" % source)
            toggles = 0 if low == 0 and match.group(3) == "1" else int(match.group(3))
            return "(T0 %d)%s(TC %d)" % (low, match.group(2), toggles)

        for line in reader:
            writer.write(counts.sub(clipped, line))
    return length


# power of a workload

def start_power(workload, folder, netlists, spefs, memory_libraries):
    command, environment = command_from("PNR")
    environment.update({
        "POWER_TOP_NETLIST": str(netlists[1]),
        "POWER_TILE_NETLIST": str(netlists[0]),
        "POWER_TOP_SPEF": str(spefs[1]),
        "POWER_TILE_SPEF": str(spefs[0]),
        "POWER_MEMORY_LIBS": " ".join(map(str, memory_libraries)),
        "POWER_SDC": str(SDC),
        "POWER_SAIF": str(folder / "window.saif"),
        "POWER_SCOPE": SCOPE,
        "POWER_REPORT": str(folder / "power.txt"),
        "POWER_LEAST_ANNOTATED": str(LEAST_ANNOTATED),
    })
    report = folder / "power.txt"
    if report.exists():
        report.unlink()
    log = folder / "power.log"
    output = open(folder / "power.out", "w")
    process = subprocess.Popen(command + ["-log", str(log), str(POWER_SCRIPT)], cwd=ROOT, env=environment,
                               stdout=output, stderr=subprocess.STDOUT)
    return process, output


def read_power(workload, folder, status):
    report = folder / "power.txt"
    if status != 0 or not report.is_file():
        output = (folder / "power.out").read_text(errors="replace").splitlines()
        reasons = [line for line in output if line.startswith(("power:", "Error", "[ERROR"))] or output[-5:]
        raise PowerError("%s: the power run failed (exit %d), see %s\n  %s"
                         % (workload, status, folder / "power.log", "\n  ".join(reasons)))
    result = {"tiles": {}, "memories": {}, "groups": {}}
    number = r"([-+\d.eE]+)"
    watts = r"\s+" + r"\s+".join([number] * 4) + r"$"
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        annotated = re.fullmatch(r"annotated_pins (\d+) (\d+) ([\d.]+)", line)
        tile = re.fullmatch(r"tile (\S+) (\d+)" + watts, line)
        memory = re.fullmatch(r"memory (\S+) (\S+)" + watts, line)
        group = re.fullmatch(r"group (\w+)" + watts, line)
        if annotated:
            result["annotated"] = (int(annotated.group(1)), int(annotated.group(2)))
        elif tile:
            result["tiles"][tile.group(1)] = float(tile.group(6)) * 1e3
        elif memory:
            result["memories"][memory.group(1)] = (memory.group(2), float(memory.group(6)) * 1e3)
        elif group:
            result["groups"][group.group(1)] = float(group.group(5)) * 1e3
        else:
            raise PowerError("%s: unparsed line in %s: %r" % (workload, report, line))
    if "annotated" not in result:
        raise PowerError("%s: %s gives no annotated share" % (workload, report))
    annotated, pins = result["annotated"]
    if pins == 0 or annotated / pins < LEAST_ANNOTATED:
        raise PowerError("%s: %d of %d pins annotated, below %.0f%%" % (workload, annotated, pins, 100 * LEAST_ANNOTATED))
    if len(result["tiles"]) != TILES:
        raise PowerError("%s: %d tiles in %s, not %d" % (workload, len(result["tiles"]), report, TILES))
    kinds = {}
    for kind, _ in result["memories"].values():
        kinds[kind] = kinds.get(kind, 0) + 1
    if kinds != MEMORIES:
        raise PowerError("%s: memories %s in %s, not %s" % (workload, kinds, report, MEMORIES))
    for group in ("total", "sequential", "combinational", "clock", "macro"):
        if group not in result["groups"]:
            raise PowerError("%s: no %s group in %s" % (workload, group, report))
    total = result["groups"]["total"]
    result["total"] = total
    result["tile_sum"] = sum(result["tiles"].values())
    result["top_own"] = total - result["tile_sum"]
    result["memory_sum"] = sum(power for _, power in result["memories"].values())
    result["standard_cells"] = total - result["memory_sum"]
    return result


# report

def write_report(path, inputs, results):
    full, partial, idle = (results[name] for name in WORKLOADS)
    idle_ratio = idle["standard_cells"] / full["standard_cells"]
    partial_ratio = partial["total"] / full["total"]
    lines = ["Power of the sustain window of each workload (mW), typical corner, routed netlists with extracted",
             "parasitics. Memory figures rest on the memories' typical-only models, so they and every total",
             "that holds them are estimates.", ""]
    lines += ["%-13s %s  sha256 %s" % (label, path.relative_to(ROOT) if path.is_relative_to(ROOT) else path,
                                        digest(path)) for label, path in inputs] + [""]

    header = "%-10s %9s %9s %9s %9s %9s %12s %9s" % ("workload", "window_ns", "total", "top_own", "tiles",
                                                     "memories", "std_cells", "annotated")
    lines += [header, "-" * len(header)]
    for name in WORKLOADS:
        result = results[name]
        annotated, pins = result["annotated"]
        lines.append("%-10s %9.1f %9.2f %9.2f %9.2f %9.2f %12.2f %8.1f%%" % (
            name, result["window_ns"], result["total"], result["top_own"], result["tile_sum"], result["memory_sum"],
            result["standard_cells"], 100.0 * annotated / pins))
    lines.append("")

    header = "%-14s" % "group" + "".join("%11s" % name for name in WORKLOADS)
    lines += [header, "-" * len(header)]
    for group in ("sequential", "combinational", "clock", "macro", "total"):
        lines.append("%-14s" % group + "".join("%11.2f" % results[name]["groups"][group] for name in WORKLOADS))
    lines.append("")

    header = "%-14s" % "tile" + "".join("%11s" % name for name in WORKLOADS)
    lines += [header, "-" * len(header)]
    for tile in sorted(full["tiles"]):
        lines.append("%-14s" % tile + "".join("%11.2f" % results[name]["tiles"][tile] for name in WORKLOADS))
    lines.append("")

    header = "%-20s" % "memory kind" + "".join("%11s" % name for name in WORKLOADS)
    lines += [header, "-" * len(header)]
    for kind in sorted(MEMORIES):
        row = "%-20s" % ("%d %s" % (MEMORIES[kind], kind))
        for name in WORKLOADS:
            row += "%11.2f" % sum(power for memory_kind, power in results[name]["memories"].values()
                                  if memory_kind == kind)
        lines.append(row)
    lines.append("")

    checks = [
        ("idle standard cells / full load", idle_ratio, IDLE_LIMIT),
        ("two-input total / full load (estimate)", partial_ratio, PARTIAL_LIMIT),
    ]
    header = "%-40s %8s %8s  %s" % ("ratio", "value", "limit", "result")
    lines += [header, "-" * len(header)]
    failed = []
    for label, value, limit in checks:
        verdict = "PASS" if value <= limit else "FAIL"
        if verdict == "FAIL":
            failed.append(label)
        lines.append("%-40s %7.1f%% %7.0f%%  %s" % (label, 100 * value, 100 * limit, verdict))
    lines.append("%-40s %7.1f%%" % ("idle total / full load (estimate)", 100 * idle["total"] / full["total"]))
    lines.append("%-40s %7.1f%%" % ("two-input standard cells / full load",
                                    100 * partial["standard_cells"] / full["standard_cells"]))
    path.write_text("\n".join(lines) + "\n")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/pv_engine", help="folder of the top's 6_final.v and 6_final.spef")
    parser.add_argument("--tile", default="build/pv_tile", help="folder of the tile's 6_final.v and 6_final.spef")
    parser.add_argument("--top-netlist", help="the top's netlist, in place of TOP/6_final.v")
    parser.add_argument("--top-spef", help="the top's parasitics, in place of TOP/6_final.spef")
    parser.add_argument("--build", default="build/power", help="work folder")
    parser.add_argument("--design", help="design description of the bench and its runs (default design.json)")
    parser.add_argument("--jobs", type=int, default=2, help="simulations and power runs at once")
    parser.add_argument("--power-only", action="store_true", help="reuse the window activity of an earlier run")
    args = parser.parse_args()

    started = time.monotonic()
    if args.design:
        use_design(args.design)
    top, tile = ROOT / args.top, ROOT / args.tile
    netlists = [tile / "6_final.v", ROOT / args.top_netlist if args.top_netlist else top / "6_final.v"]
    spefs = [tile / "6_final.spef", ROOT / args.top_spef if args.top_spef else top / "6_final.spef"]
    memory_libraries = [platform_dir() / "lib" / "NLDM" / ("%s.lib" % kind) for kind in sorted(MEMORIES)]
    build = ROOT / args.build
    inputs = netlists + spefs + memory_libraries + MEMORY_MODELS + [TESTBENCH, POWER_SCRIPT, SDC]
    missing = [str(path) for path in inputs if not path.is_file()]
    if not os.environ.get("LIBS_TT"):
        missing.append("LIBS_TT (the typical Liberty files, which make exports)")
    else:
        missing += [path for path in os.environ["LIBS_TT"].split() if not Path(path).is_file()]
    if missing:
        raise PowerError("missing %s" % ", ".join(missing))
    build.mkdir(parents=True, exist_ok=True)

    # activity of each window
    windows = {}
    if args.power_only:
        for name in WORKLOADS:
            record = build / name / "window.json"
            if not record.is_file() or not (build / name / "window.saif").is_file():
                raise PowerError("%s: no window activity from an earlier run in %s" % (name, build / name))
            windows[name] = json.loads(record.read_text())
    else:
        binary = build_model(netlists, build / "sim", args.jobs)

        def simulated(name, status, start):
            folder = build / name
            start_ns, end_ns, checks = read_window(name, folder, status)
            length = clip_saif(folder / "run.saif", folder / "window.saif", start_ns)
            (folder / "run.saif").unlink()
            windows[name] = {"start_ns": start_ns, "end_ns": end_ns, "checks": checks, "duration": length}
            (folder / "window.json").write_text(json.dumps(windows[name]) + "\n")
            print("simulation %s: window %.3f to %.3f ns, %d checks without error, %s"
                  % (name, start_ns, end_ns, checks, elapsed(start)))

        run_pool(lambda name: start_simulation(binary, name, build / name), simulated, args.jobs)

    # power of each window
    results = {}

    def powered(name, status, start):
        results[name] = read_power(name, build / name, status)
        results[name]["window_ns"] = windows[name]["end_ns"] - windows[name]["start_ns"]
        print("power %s: %.2f mW, %s" % (name, results[name]["total"], elapsed(start)))

    run_pool(lambda name: start_power(name, build / name, netlists, spefs, memory_libraries), powered, args.jobs)

    report = build / "power.rpt"
    labels = ["tile netlist", "top netlist", "tile SPEF", "top SPEF", "bench"]
    lines, failed = write_report(report, list(zip(labels, netlists + spefs + [TESTBENCH])), results)
    print("\n".join(lines))
    print("%s, report %s" % (elapsed(started), report.relative_to(ROOT)))
    if failed:
        print("FAIL: %s over the limit" % ", ".join(failed))
        return 1
    print("PASS: power ratios of the three workloads")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, FormatError, OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
