#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: each chain is traced in the netlist, then flushed in simulation."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from design_files import FormatError, bits, read_verilog  # noqa: E402

TESTBENCH = ROOT / "tests" / "scan" / "pv_scan_tb.sv"
MEMORY_MODELS = sorted((ROOT / "models").glob("*.sv"))
TILE = "pv_tile"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


class ChainError(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def simulator_command():
    command = shlex.split(os.environ.get("SIM", ""))
    if not command:
        raise FormatError("SIM is not set (make takes it from tools/tools.mk)")
    return command


# kit cell models

def kit_models():
    """Primitive and module texts of the kit's behavioural models, RVT only. The platform's dff.v is left
    out because it redefines flops of the sequential file."""
    folder = platform_dir() / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    if not files:
        raise FormatError("no cell models in %s" % folder)
    primitives = {}
    modules = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return primitives, modules


def kit_cells():
    """Every cell of the kit, at each threshold voltage."""
    _, modules = kit_models()
    names = set()
    for name in modules:
        if name.endswith("_ASAP7_75t_R"):
            stem = name[:-len("R")]
            names.update(stem + vt for vt in ("R", "L", "SL"))
    return names


def write_cell_library(cells, path):
    """Models of the cells in use. The kit ships RVT models only, and the other thresholds behave the same,
    so LVT and SLVT cells get renamed copies. Returns each cell's output pins."""
    primitives, modules = kit_models()
    parts = ["`timescale 1ns/10ps", ""] + list(primitives.values())
    outputs = {}
    missing = []
    for cell in sorted(cells):
        source = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if source not in modules:
            missing.append(cell)
            continue
        text = modules[source]
        if source != cell:
            text = re.sub(r"^module\s+%s\b" % source, "module " + cell, text)
        parts.append(text)
        pins = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", text, re.M):
            pins.update(name.strip() for name in declaration.split(","))
        outputs[cell] = pins
    if missing:
        raise FormatError("no model for %s" % ", ".join(missing))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n\n".join(parts) + "\n")
    return outputs


def memory_outputs():
    outputs = {}
    for path in MEMORY_MODELS:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            outputs[match.group(1)] = set(re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)",
                                                      match.group(2)))
    return outputs


# netlist view for tracing

class Level:
    def __init__(self, module, outputs):
        self.module = module
        self.name = module.name
        self.inputs = set()
        for port, direction in module.directions.items():
            if direction == "input":
                self.inputs.update(bits(module, [("net", port, None, None)]))
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(bits(module, left), bits(module, right)):
                self.alias[a] = b
        self.cells = {}
        self.pins = {}
        self.driver = {}
        unknown = set()
        for cell, name, connections in module.instances:
            self.cells[name] = cell
            pins = {}
            for pin, terms in connections.items():
                nets = bits(module, terms)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for k, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, k)] = net
            self.pins[name] = pins
            if cell not in outputs:
                if pins:
                    unknown.add(cell)
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    self.driver[net] = (name, pin)
        if unknown:
            raise FormatError("%s: no port directions for %s" % (self.name, ", ".join(sorted(unknown))))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def source(self, net):
        """The port, constant or cell behind net through buffers."""
        for _ in range(1000):
            net = self.resolve(net)
            if not net or net.startswith("1'b") or net in self.inputs:
                return net or "nothing"
            if net not in self.driver:
                return "nothing"
            name, pin = self.driver[net]
            if cell_kind(self.cells[name]) != "buffer":
                return "%s %s" % (self.cells[name], name)
            net = self.pins[name].get("A", "")
        return "a loop"

    def shift_fault(self, flop):
        """Why flop would not shift with scan_en high and the clocks running, or None."""
        pins = self.pins[flop]
        enable = self.source(pins.get("SE", ""))
        if enable != "scan_en":
            return "SE from %s" % enable
        net = pins.get("CLK", "")
        for _ in range(1000):
            net = self.resolve(net)
            if net in self.inputs:
                return None
            if net not in self.driver:
                return "clock from nothing"
            name, pin = self.driver[net]
            cell = self.cells[name]
            if cell_kind(cell) in ("buffer", "inverter"):
                net = self.pins[name].get("A", "")
            elif cell.startswith("ICG"):
                enable = self.source(self.pins[name].get("SE", ""))
                if enable != "scan_en":
                    return "clock gate %s with SE from %s" % (name, enable)
                net = self.pins[name].get("CLK", "")
            else:
                return "clock from %s %s" % (cell, name)
        return "clock in a loop"


class Chain:
    def __init__(self, flops, inverting, faults):
        self.flops = flops            # from scan_in to scan_out
        self.inverting = inverting    # count of inverting stages
        self.faults = faults          # flop, reason

    @property
    def length(self):
        return len(self.flops)


def cell_kind(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith("SDF"):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return None


def trace_chain(level, index, limit, tile_chains=None):
    """Walk back from scan_out[index] to scan_in[index] through scan flops, buffers, inverters and
    the tiles' own chains."""
    end = "scan_in[%d]" % index
    net = level.resolve("scan_out[%d]" % index)
    flops = []
    faults = []
    inverting = 0
    while net != end:
        where = "after %d flops back from scan_out[%d]" % (len(flops), index)
        if net in level.inputs:
            raise ChainError("reaches the input %s %s" % (net, where))
        if net.startswith("1'b") or net == "":
            raise ChainError("is tied to %s %s" % (net or "nothing", where))
        if net not in level.driver:
            raise ChainError("net %s has no driver %s" % (net, where))
        name, pin = level.driver[net]
        cell = level.cells[name]
        pins = level.pins[name]
        kind = cell_kind(cell)
        if kind == "flop":
            flops.append(name)
            fault = level.shift_fault(name)
            if fault:
                faults.append((name, fault))
            inverting += pin == "QN"
            net = pins.get("SI", "")
        elif kind in ("buffer", "inverter"):
            inverting += kind == "inverter"
            net = pins.get("A", "")
        elif cell == TILE and tile_chains is not None and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            chain = tile_chains.get(inner)
            if not isinstance(chain, Chain):
                raise ChainError("passes through %s, whose chain %d is broken" % (name, inner))
            flops.extend("%s/%s" % (name, flop) for flop in reversed(chain.flops))
            faults.extend(("%s/%s" % (name, flop), fault) for flop, fault in chain.faults)
            inverting += chain.inverting
            net = pins.get("scan_in[%d]" % inner, "")
        else:
            raise ChainError("is driven by %s %s (%s) %s" % (cell, name, pin, where))
        if len(flops) > limit:
            raise ChainError("has more than %d flops, or loops" % limit)
        net = level.resolve(net)
    return Chain(list(reversed(flops)), inverting, faults)


def trace_all(level, count, limit, tile_chains=None):
    chains = {}
    for index in range(count):
        try:
            chains[index] = trace_chain(level, index, limit, tile_chains)
        except ChainError as error:
            chains[index] = "chain %d %s" % (index, error)
    return chains


# chain reports of the flow

def read_chain_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        match = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*$", line)
        if not match:
            raise FormatError("%s line %d is not a chain line" % (path, number))
        index = int(match.group(1))
        if index in chains:
            raise FormatError("%s lists chain %d twice" % (path, index))
        chains[index] = {
            "clock": match.group(2),
            "flops": int(match.group(3)),
            "first": match.group(4).replace("\\", ""),
            "last": match.group(5).replace("\\", ""),
        }
    if not chains:
        raise FormatError("%s lists no chains" % path)
    return chains


def port_width(module, port):
    if port not in module.ranges:
        raise FormatError("%s has no bus %s" % (module.name, port))
    msb, lsb = module.ranges[port]
    return abs(msb - lsb) + 1


# faults for the check's own test, written into a copy of the netlist

def net_text(module, net):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return net
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\d+'b[01xz]", net):
        return net
    return "\\%s " % net


def reconnect(text, instance, pin, new):
    name = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance
    start = re.search(r"\s%s\s*\(" % re.escape(name), text)
    if not start:
        raise FormatError("instance %s not found in the netlist text" % instance)
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.%s\s*\((?:\\\S+\s|[^()])*\)" % pin, ".%s(%s)" % (pin, new), statement, count=1)
    if count != 1:
        raise FormatError("instance %s has no pin %s" % (instance, pin))
    return text[:start.start()] + changed + text[end:]


def write_fault(level, chains, netlist_path, fault, build):
    kind, indices = fault
    for index in indices:
        if not isinstance(chains.get(index), Chain):
            raise FormatError("chain %d cannot be traced, so it cannot be edited" % index)
        if any("/" in flop for flop in chains[index].flops):
            raise FormatError("chain %d runs through a tile; edit the tile's netlist instead" % index)
    text = Path(netlist_path).read_text()
    module = level.module
    first = chains[indices[0]].flops
    middle = len(first) // 2
    if kind == "cut":
        text = reconnect(text, first[middle], "SI", "")
        note = "SI of %s left open" % first[middle]
    elif kind == "bypass":
        skipped, following = first[middle], first[middle + 1]
        text = reconnect(text, following, "SI", net_text(module, level.pins[skipped]["SI"]))
        note = "%s bypassed" % skipped
    else:
        second = chains[indices[1]].flops
        a, b = first[middle], second[len(second) // 2]
        net_a, net_b = level.pins[a]["SI"], level.pins[b]["SI"]
        text = reconnect(text, a, "SI", net_text(module, net_b))
        text = reconnect(text, b, "SI", net_text(module, net_a))
        note = "SI of %s and %s swapped" % (a, b)
    path = build / ("%s_%s_%s.v" % (level.name, kind, "_".join(str(i) for i in indices)))
    path.write_text(text)
    print("fault: %s, in %s" % (note, path))
    return path


# simulation

def shift_period_ps(level):
    sdc = ROOT / "constraints" / ("%s.shift.sdc" % level)
    match = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", sdc.read_text())
    if not match:
        raise FormatError("%s gives no clk period" % sdc)
    return int(round(float(match.group(1))))


def run(command, log, cwd=ROOT):
    print("+ " + " ".join(shlex.quote(str(part)) for part in command))
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    print("  %.0f s, exit %d, log %s" % (time.monotonic() - start, result.returncode, log))
    return result.returncode, Path(log).read_text(errors="replace")


def simulate(args, build, sources, table, count, longest):
    files = build / "files.f"
    files.write_text("".join("%s\n" % source for source in sources))
    command = simulator_command() + [
        "-f", files, "--top", "pv_scan_tb", "--timescale", "1ns/1ps", "-nospecify",
        "-GCHAINS=%d" % count, "-GMAX_LENGTH=%d" % longest, "-GPERIOD_PS=%d" % shift_period_ps(args.level),
        "+chains=%s" % table, "+seed=%d" % args.seed,
    ]
    if args.level == "pv_engine":
        command.append("+define+SCAN_ENGINE")
    status, text = run(command, build / "run.log")
    lines = [line for line in text.splitlines() if " wrong cycles: " in line]
    for line in lines[:40]:
        print("  " + line)
    if len(lines) > 40:
        print("  (%d more chains in %s)" % (len(lines) - 40, build / "run.log"))
    for line in text.splitlines():
        if line.startswith("scan shift:"):
            print("  " + line)
    summary = re.search(r"scan shift: (\d+) chains, (\d+) passed, (\d+) failed", text)
    if not summary:
        print(text[-2000:])
        return ["the simulation ended without a summary (exit %d)" % status]
    if status != 0 or int(summary.group(1)) != count or int(summary.group(2)) != count:
        return ["the simulation passed %s of %d chains" % (summary.group(2), count)]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("pv_tile", "pv_engine"), default="pv_tile")
    parser.add_argument("--netlist", help="stitched netlist (build/LEVEL/6_final.v)")
    parser.add_argument("--chains", help="the flow's chain report (build/LEVEL/reports/scan_chains.rpt)")
    parser.add_argument("--tile-netlist", default="build/pv_tile/6_final.v", help="the tile's netlist, for pv_engine")
    parser.add_argument("--tile-chains", default="build/pv_tile/reports/scan_chains.rpt")
    parser.add_argument("--build", help="work folder (build/scan/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    faults = parser.add_mutually_exclusive_group()
    faults.add_argument("--cut", type=int, metavar="CHAIN", help="check a copy with CHAIN cut in the middle")
    faults.add_argument("--bypass", type=int, metavar="CHAIN", help="check a copy with one flop of CHAIN skipped")
    faults.add_argument("--cross", type=int, nargs=2, metavar="CHAIN", help="check a copy with two chains crossed")
    args = parser.parse_args()

    started = time.monotonic()
    netlist_path = ROOT / (args.netlist or "build/%s/6_final.v" % args.level)
    report_path = ROOT / (args.chains or "build/%s/reports/scan_chains.rpt" % args.level)
    build = ROOT / (args.build or "build/scan/%s" % args.level)
    build.mkdir(parents=True, exist_ok=True)
    inputs = [netlist_path, report_path]
    if args.level == "pv_engine":
        inputs += [ROOT / args.tile_netlist, ROOT / args.tile_chains]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print("FAIL: missing %s" % ", ".join(missing))
        return 1

    # netlists, and models of every cell they use
    paths = [netlist_path] + ([ROOT / args.tile_netlist] if args.level == "pv_engine" else [])
    netlist = read_verilog(paths)
    top = netlist.top(args.level)
    cells = {cell for module in netlist.modules.values() for cell, _, _ in module.instances}
    cells -= set(netlist.modules)
    memories = memory_outputs()
    library = build / "cells.v"
    outputs = write_cell_library(cells - set(memories), library)
    outputs.update(memories)

    # expected chains: the level's own from its report, and at the top the tiles' from the tile's report
    report = read_chain_report(report_path)
    count = port_width(top, "scan_out")
    expected = {index: entry["flops"] for index, entry in report.items()}
    tile_chains = None
    if args.level == "pv_engine":
        tile_module = netlist.modules.get(TILE)
        if tile_module is None:
            print("FAIL: %s defines no %s" % (args.tile_netlist, TILE))
            return 1
        outputs[TILE] = {port for port, direction in tile_module.directions.items() if direction == "output"}
        tile_report = read_chain_report(ROOT / args.tile_chains)
        tile_width = port_width(tile_module, "scan_out")
        tile_count = sum(1 for cell, _, _ in top.instances if cell == TILE)
        for index in range(tile_count * tile_width):
            if index in expected:
                print("FAIL: chain %d is in the top's report but runs through a tile" % index)
                return 1
            if index % tile_width not in tile_report:
                print("FAIL: the tile's report has no chain %d" % (index % tile_width))
                return 1
            expected[index] = tile_report[index % tile_width]["flops"]
        tile_level = Level(tile_module, outputs)
        tile_chains = trace_all(tile_level, tile_width, 4 * max(e["flops"] for e in tile_report.values()))
    level = Level(top, outputs)
    limit = 4 * max(expected.values())
    chains = trace_all(level, count, limit, tile_chains)

    # a faulty copy, checked in place of the netlist
    fault = None
    if args.cut is not None:
        fault = ("cut", [args.cut])
    elif args.bypass is not None:
        fault = ("bypass", [args.bypass])
    elif args.cross is not None:
        fault = ("cross", list(args.cross))
    if fault:
        netlist_path = write_fault(level, chains, netlist_path, fault, build)
        paths[0] = netlist_path
        top = read_verilog([netlist_path]).top(args.level)
        level = Level(top, outputs)
        chains = trace_all(level, count, limit, tile_chains)

    # the trace against the report
    errors = []
    table = []
    for index in range(count):
        chain = chains[index]
        if index not in expected:
            errors.append("chain %d is in no chain report" % index)
            continue
        if not isinstance(chain, Chain):
            # a chain that cannot be traced is still shifted, taken to have one inversion a flop
            errors.append(chain)
            inverting = expected[index] % 2
        else:
            inverting = chain.inverting % 2
            if chain.faults:
                flop, reason = chain.faults[0]
                errors.append("chain %d: %d of %d flops cannot shift, first %s (%s)"
                              % (index, len(chain.faults), chain.length, flop, reason))
            if chain.length != expected[index]:
                errors.append("chain %d: %d flops in the netlist, %d in the report"
                              % (index, chain.length, expected[index]))
            entry = report.get(index)
            if entry and (chain.flops[0], chain.flops[-1]) != (entry["first"], entry["last"]):
                errors.append("chain %d: runs from %s to %s, the report from %s to %s"
                              % (index, chain.flops[0], chain.flops[-1], entry["first"], entry["last"]))
        table.append("%d %d %d" % (index, expected[index], inverting))
    extra = sorted(set(expected) - set(range(count)))
    if extra:
        errors.append("the report lists chains %s, beyond the netlist's %d" % (extra, count))
    traced = sum(1 for chain in chains.values() if isinstance(chain, Chain))
    flops = sum(chain.length for chain in chains.values() if isinstance(chain, Chain))
    odd = sum(1 for chain in chains.values() if isinstance(chain, Chain) and chain.inverting % 2)
    print("trace: %d of %d chains traced, %d flops, %d chains inverting; lengths %d to %d"
          % (traced, count, flops, odd, min(expected.values()), max(expected.values())))
    for error in errors:
        print("  " + error)
    table_path = build / "chains.txt"
    table_path.write_text("\n".join(table) + "\n")

    if not args.trace_only:
        sources = [library] + MEMORY_MODELS + paths + [TESTBENCH]
        errors += simulate(args, build, sources, table_path, count, max(expected.values()))

    what = "scan chains of %s %s" % (args.level, "traced" if args.trace_only else "traced and shifted")
    print("%.0f s" % (time.monotonic() - started))
    if errors:
        print("FAIL: %s, %d problems" % (what, len(errors)))
        return 1
    print("PASS: %s, %d chains" % (what, count))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FormatError, OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
