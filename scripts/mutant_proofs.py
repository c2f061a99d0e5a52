#!/usr/bin/env python3
"""Proofs and tests for the survivors of the sign-off mutant check.

Every case in tests/cases/mutants/*.mutant applies one mutation to a copy of the RTL under
build/mutant_proofs/CASE/ and then either proves the mutated unit equal to the original at its ports
(a miter, checked by temporal induction from any initial state the two copies share) or runs a unit
test that must pass on the original and fail on the mutant. A case that expects a difference must be
refuted with a counterexample. A proof that reaches its step limit, runs out of time or cannot be
built counts as a failure.

A case file holds one key a line and its edits:

    unit, sources        the module and the files it needs; blackbox names submodules read as ports only
    expect               equivalent, different (a deliberate mutation) or caught (test names the runner)
    reset, start         rst_n low in the first cycles; start values of named registers
    protocol             a module named protocol whose assumptions constrain the unit's ports
    cut                  signals shown equal first; the ports then follow with the mutant reading them
    differ               registers of the mutant that may part from the original; every other one must
                         take the original's next value while the mutant reads the original's state
                         (with cut, the cut signals are compared in place of the ports)
    free                 signals the two copies share, left to take any value
    lemma                A B [unless C]: A equals B unless C, proved along, to help the induction
    invariant            a condition in Verilog on signals of gold and protocol (gold.NAME), proved
                         along in every cycle, to help the induction
    edit FILE LINE       followed by the lines removed (-) and put in their place (+)
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "mutants"
BUILD = ROOT / "build" / "mutant_proofs"

YOSYS = os.environ.get("YOSYS", "yosys")
CORES = 2

KEYS = {"survivor", "unit", "sources", "blackbox", "expect", "reset", "start", "protocol", "cut", "free",
        "lemma", "invariant", "differ", "steps", "timeout", "test"}
EXPECT = {"equivalent", "different", "caught"}
SIGNAL = re.compile(r"\b(gold|gate|protocol)\.([A-Za-z_][\w$]*(?:\.[A-Za-z_][\w$]*)*)")


class CaseError(Exception):
    pass


# case files

def read_case(path):
    case = {"name": path.stem, "path": path, "sources": [], "blackbox": [], "cut": [], "free": [], "start": [],
            "lemma": [], "invariant": [], "differ": None, "edits": [],
            "reset": 0, "steps": 20, "timeout": 120, "protocol": None, "test": None, "survivor": ""}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key == "edit":
            fields = value.split()
            if len(fields) != 2 or not fields[1].isdigit():
                raise CaseError("%s: edit needs a file and a line number" % path.name)
            old, new = [], []
            while index < len(lines) and lines[index][:1] in ("-", "+"):
                (old if lines[index][0] == "-" else new).append(lines[index][1:])
                index += 1
            if not old:
                raise CaseError("%s: edit of %s removes no line" % (path.name, fields[0]))
            case["edits"].append((fields[0], int(fields[1]), old, new))
        elif key not in KEYS:
            raise CaseError("%s: unknown key %s" % (path.name, key))
        elif key in ("sources", "blackbox", "cut", "free"):
            case[key] += value.split()
        elif key == "differ":
            case["differ"] = (case["differ"] or []) + value.split()
        elif key == "lemma":
            found = re.fullmatch(r"(\S+)\s+(\S+)(?:\s+unless\s+(\S+))?", value)
            if not found or not all(name.split(".")[0] in ("gold", "gate", "protocol")
                                    for name in found.groups() if name):
                raise CaseError("%s: lemma needs two signals of gold, gate or protocol, and maybe unless" % path.name)
            case["lemma"].append(found.groups())
        elif key == "invariant":
            if not SIGNAL.search(value):
                raise CaseError("%s: invariant names no signal of gold, gate or protocol" % path.name)
            case["invariant"].append(value)
        elif key == "start":
            for item in value.split():
                name, _, start = item.partition("=")
                if not re.fullmatch(r"\d+'[bdh][0-9a-fA-F]+|[01]", start):
                    raise CaseError("%s: start %s needs a value such as 1'b0" % (path.name, item))
                case["start"].append((name, start))
        elif key in ("reset", "steps", "timeout"):
            if not value.isdigit():
                raise CaseError("%s: %s needs a number" % (path.name, key))
            case[key] = int(value)
        else:
            case[key] = value

    if case.get("expect") not in EXPECT:
        raise CaseError("%s: expect must be one of %s" % (path.name, ", ".join(sorted(EXPECT))))
    if not case.get("unit") or not case["edits"]:
        raise CaseError("%s: a case needs a unit and at least one edit" % path.name)
    if (case["expect"] == "caught") != (case["test"] is not None):
        raise CaseError("%s: a test case expects caught, and only a test case does" % path.name)
    if case["test"] is None and not case["sources"]:
        raise CaseError("%s: a proof case needs its sources" % path.name)
    for name in case["sources"] + [edit[0] for edit in case["edits"]] + [case["protocol"], case["test"]]:
        if name and not (ROOT / name).is_file():
            raise CaseError("%s: %s not found" % (path.name, name))
    return case


def copy_rtl(case, folder, mutate):
    """Copies rtl/ (and the case's other sources) to folder, with the case's edits when mutate is set."""
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for name in case["sources"]:
        target = folder / name
        if not target.exists():
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, target)
    if not mutate:
        return

    # from the bottom up, so that every line number is one of the original file
    for name, number, old, new in sorted(case["edits"], key=lambda edit: (edit[0], -edit[1])):
        target = folder / name
        lines = target.read_text().split("\n")
        found = lines[number - 1:number - 1 + len(old)]
        if found != old:
            raise CaseError("%s: %s line %d reads %r, the edit expects %r"
                            % (case["name"], name, number, found, old))
        lines[number - 1:number - 1 + len(old)] = new
        target.write_text("\n".join(lines))


# tools

def two_cores():
    allowed = sorted(os.sched_getaffinity(0))
    cores = set(allowed[-CORES:])

    def pin():
        os.sched_setaffinity(0, cores)
    return pin


def run(command, folder, log, timeout):
    """Runs command in folder; returns (status, text), status None on a time-out."""
    with open(folder / log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, preexec_fn=two_cores(),
                                    env=dict(os.environ, HOME=str(folder)))
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, (folder / log).read_text(errors="replace")


def yosys(script, folder, name, timeout):
    (folder / (name + ".ys")).write_text(script)
    status, text = run([YOSYS, "-m", "slang", "-s", name + ".ys"], folder, name + ".log", timeout)
    if status is None:
        raise CaseError("%s.ys ran out of time (%d s)" % (name, timeout))
    if status != 0:
        errors = [line for line in text.splitlines() if "ERROR" in line] or text.splitlines()[-3:]
        raise CaseError("%s.ys failed: %s" % (name, " / ".join(errors[:3])))
    return text


# proof

def build_unit(case, folder, side, remaining):
    """Reads one copy of the unit, flattened, as module gold or gate; returns its ports, nets and
    register bits."""
    # a blackboxed module is read as its header alone, so that the macros and kit cells inside it
    # need no model
    options = "".join(" --blackboxed-module %s" % name for name in case["blackbox"])
    files = []
    stubs = []
    for name in case["sources"]:
        text = (folder / side / name).read_text()
        defined = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if defined and all(module in case["blackbox"] for module in defined):
            stubs += [module_header(text, module) for module in defined]
        else:
            files.append(str(folder / side / name))
    missing = set(case["blackbox"]) - {re.search(r"module\s+(\w+)", stub).group(1) for stub in stubs}
    if missing:
        raise CaseError("blackbox %s is defined in none of the sources" % ", ".join(sorted(missing)))
    if stubs:
        (folder / side / "blackboxes.sv").write_text("\n\n".join(stubs) + "\n")
        files.append(str(folder / side / "blackboxes.sv"))
    sources = " ".join(files)
    lemmas = [name.partition(".")[2] for lemma in case["lemma"] for name in lemma
              if name and name.split(".")[0] in ("gold", "gate")]
    lemmas += [found.group(2) for text in case["invariant"] for found in SIGNAL.finditer(text)
               if found.group(1) != "protocol"]
    kept = sorted({re.sub(r"\[.*", "", name) for name in case["cut"] + case["free"] + lemmas}
                  | {name for name, _ in case["start"] if not name.startswith("protocol.")})
    script = "\n".join([
        "read_slang --no-implicit-memories --top %s%s %s" % (case["unit"], options, sources),
        "hierarchy -top %s" % case["unit"],
        "proc",
        "flatten",
        "hierarchy -top %s" % case["unit"],
    ] + ["setattr -set keep 1 w:%s" % re.sub(r"_(\d+)_(?=\.)", r"?\1?", name) for name in kept] + [
        "cutpoint -blackbox",
        "delete =A:blackbox",
        "memory -nomap",
        "memory_map",
        "techmap -map +/techmap.v t:$bwmux t:$demux",
        "opt_expr -keepdc",
        "opt_dff -keepdc",
        "opt_clean",
        "rename %s %s" % (case["unit"], side),
        "write_rtlil %s.il" % side,
        "write_json %s.json" % side,
        "",
    ])
    yosys(script, folder, "read_" + side, remaining())
    netlist = folder / (side + ".il")
    netlist.write_text(sanitize(netlist.read_text()))
    module = json.loads((folder / (side + ".json")).read_text())["modules"][side]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    nets = {plain(name): net["bits"] for name, net in module["netnames"].items()}
    return ports, nets, register_bits(module)


def is_register(kind):
    return "dff" in kind.lower() or kind in ("$ff", "$_FF_") or "latch" in kind.lower()


def module_header(text, name):
    """The module's declaration up to its port list's closing parenthesis, with an empty body."""
    start = re.search(r"^\s*module\s+%s\b" % name, text, re.M).start()
    depth = 0
    opened = False
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
            opened = True
        elif text[index] == ")":
            depth -= 1
        elif text[index] == ";" and opened and depth == 0 and text[start:index].rstrip().endswith(")"):
            return text[start:index + 1].strip() + "\nendmodule"
    raise CaseError("no port list found for %s" % name)


def register_bits(module):
    """Maps (name, bit) of every register output to the register bit it names."""
    outputs = set()
    for cell in module["cells"].values():
        if is_register(cell["type"]):
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return {(plain(name), index): bit for name, net in module["netnames"].items()
            for index, bit in enumerate(net["bits"]) if bit in outputs}


def vector(width):
    return "[%d:0] " % (width - 1) if width > 1 else ""


def protocol_ports(case, folder, remaining):
    if not case["protocol"]:
        return {}, {}
    script = "read_verilog -sv -formal %s\nproc\nwrite_json protocol.json\n" % (ROOT / case["protocol"])
    yosys(script, folder, "read_protocol", remaining())
    modules = json.loads((folder / "protocol.json").read_text())["modules"]
    if "protocol" not in modules:
        raise CaseError("%s holds no module named protocol" % case["protocol"])
    module = modules["protocol"]
    return {name: port["direction"] for name, port in module["ports"].items()}, \
        {name: len(net["bits"]) for name, net in module["netnames"].items()}


def miter_top(ports, protocol, cuts, lemmas=(), shadows=False, invariants=()):
    """The top: both copies on the same inputs, trigger high on a difference at the ports or cuts."""
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    lines = ["module proof ("]
    lines.append(",\n".join(["    input %s%s" % (vector(ports[name][1]), name) for name in inputs]
                            + ["    output trigger"]))
    lines.append(");")
    for side in ("gold", "gate"):
        for name in outputs:
            lines.append("    wire %s%s_%s;" % (vector(ports[name][1]), side, name))
    for side in ("gold", "gate"):
        connections = ["." + name + "(" + name + ")" for name in inputs]
        connections += [".%s(%s_%s)" % (name, side, name) for name in outputs]
        lines.append("    %s %s (%s);" % (side, side, ", ".join(connections)))
    if protocol:
        missing = [name for name in protocol if name not in ports]
        if missing:
            raise CaseError("protocol ports %s are no ports of the unit" % ", ".join(missing))
        connections = [".%s(%s)" % (name, name if ports[name][0] == "input" else "gold_" + name)
                       for name in protocol]
        lines.append("    protocol protocol (%s);" % ", ".join(connections))
    if cuts:
        terms = []
        for number, (_, width) in enumerate(cuts):
            lines.append("    wire %sgold_cut%d;" % (vector(width), number))
            lines.append("    wire %sgate_cut%d;" % (vector(width), number))
            terms.append("gold_cut%d != gate_cut%d" % (number, number))
    else:
        terms = ["gold_%s != gate_%s" % (name, name) for name in outputs]
    if shadows:
        lines.append("    wire shadow_diff;")
        terms.append("shadow_diff")
    for number, (width, unless) in enumerate(lemmas):
        lines.append("    wire %slemma%d_a;" % (vector(width), number))
        lines.append("    wire %slemma%d_b;" % (vector(width), number))
        if unless:
            lines.append("    wire %slemma%d_unless;" % (vector(unless), number))
            terms.append("lemma%d_a != lemma%d_b && !(|lemma%d_unless)" % (number, number, number))
        else:
            terms.append("lemma%d_a != lemma%d_b" % (number, number))
    for number, (text, signals) in enumerate(invariants):
        for index, (_, width) in enumerate(signals):
            lines.append("    wire %sinvariant%d_%d;" % (vector(width), number, index))
        terms.append("!(%s)" % text)
    lines.append("    assign trigger = %s;" % " ||\n        ".join(terms))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def register_pairs(module, shadows=False):
    """Numbers the register cells: a register of the mutant shares the number of its namesake in the
    original, and a shadow register that of the register it follows."""
    nets = {}
    for name, net in module["netnames"].items():
        side, _, rest = name.partition(".")
        if side in ("gold", "gate"):
            for index, bit in enumerate(net["bits"]):
                nets.setdefault(bit, set()).add((rest, index))
    cells = {name: cell for name, cell in module["cells"].items() if is_register(cell["type"])}
    driver = {bit: name for name, cell in cells.items() for bit in cell["connections"]["Q"]}
    follows = {}
    if shadows:
        references = module["netnames"]["shadow_ref"]["bits"]
        for index, bit in enumerate(module["netnames"]["shadow_q"]["bits"]):
            if bit in driver and references[index] in driver:
                follows[driver[bit]] = driver[references[index]]
    numbers = {}
    pairs = {}
    for name in sorted(cells):
        if name in follows:
            continue
        held = frozenset(key for bit in cells[name]["connections"]["Q"] for key in nets.get(bit, ()))
        pairs[name] = numbers.setdefault(held, len(numbers) + 1) if held else len(cells) + len(pairs) + 1
    for name, leader in follows.items():
        pairs[name] = pairs[leader]
    return pairs


def shadow_registers(text, module, differ):
    """Lets the mutant read the original's registers, all but those in differ.

    Each register of the mutant outside differ keeps its own flop, which now takes its next value
    from the mutant's logic over the original's state; shadow_diff rises when one of them parts from
    the original's register. The mutant equals the original as long as shadow_diff and the ports
    stay quiet, because its state then stays the original's, with the registers of differ its own.
    """
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, index))
    widths = {name: len(net["bits"]) for name, net in module["netnames"].items()}
    gold_outputs = {bit for cell in module["cells"].values() if is_register(cell["type"])
                    for bit in cell["connections"]["Q"]}
    substitutes = {}
    for cell_name, cell in module["cells"].items():
        if not is_register(cell["type"]):
            continue
        (bit,) = cell["connections"]["Q"]
        held = [(name[5:], index) for name, index in names.get(bit, []) if name.startswith("gate.")]
        if not held or any(name in differ for name, _ in held):
            continue
        partner = None
        for name, index in held:
            bits = module["netnames"].get("gold." + name, {}).get("bits", [])
            if index < len(bits) and bits[index] in gold_outputs:
                partner = ("gold." + name, index)
                break
        if partner is not None:
            substitutes[cell_name] = partner

    def spelled(name, index):
        return "\\%s [%d]" % (name, index) if widths[name] > 1 else "\\" + name

    lines = []
    connects = []
    references = []
    cell = None
    for line in text.split("\n"):
        found = re.match(r"^\s*cell (\S+) (\S+)$", line)
        if found:
            cell = found.group(2)
        elif line.strip() == "end":
            cell = None
        output = re.match(r"^(\s*)connect \\Q (.+)$", line)
        if output and cell in substitutes:
            number = len(references)
            references.append(spelled(*substitutes[cell]))
            connects.append("  connect %s %s" % (output.group(2), references[-1]))
            line = "%sconnect \\Q \\shadow_q [%d]" % (output.group(1), number)
        lines.append(line)
    if not references:
        raise CaseError("no register of the mutant has a namesake in the original")
    # one compare a bit, so that a register merged with its namesake drops out of the problem
    count = len(references)
    declared = [
        "  wire width %d \\shadow_q" % count,
        "  wire width %d \\shadow_ref" % count,
        "  wire width %d \\shadow_bits" % count,
    ]
    added = []
    for number in range(count):
        added += [
            "  cell $ne $shadow_ne_%d" % number,
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            "    connect \\A \\shadow_q [%d]" % number,
            "    connect \\B \\shadow_ref [%d]" % number,
            "    connect \\Y \\shadow_bits [%d]" % number,
            "  end",
        ]
    added += [
        "  cell $reduce_or $shadow_any",
        "    parameter \\A_SIGNED 0",
        "    parameter \\A_WIDTH %d" % count,
        "    parameter \\Y_WIDTH 1",
        "    connect \\A \\shadow_bits",
        "    connect \\Y \\shadow_diff",
        "  end",
        "  connect \\shadow_ref { %s }" % " ".join(reversed(references)),
    ] + connects
    text = "\n".join(lines)
    position = text.index("module \\proof\n") + len("module \\proof\n")
    ending = text.index("\nend\n", position)
    partners = []
    for reference in references:
        found = re.match(r"^\\gold\.(\S+?)(?: \[(\d+)\])?$", reference)
        partners.append((found.group(1), int(found.group(2) or 0)))
    return (text[:position] + "\n".join(declared) + "\n" + text[position:ending] + "\n" + "\n".join(added)
            + text[ending:]), partners


def drop_settled(text, module):
    """Replaces every compare of a net with itself by 0: a register merged with its namesake, or a
    port that both copies drive from one net, cannot part. This keeps their cones out of the proof."""
    settled = {}
    for name, cell in module["cells"].items():
        connections = cell["connections"]
        if cell["type"] == "$ne" and connections["A"] == connections["B"] and len(connections["Y"]) == 1:
            settled[name] = connections["Y"][0]
    spelled = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            spelled.setdefault(bit, "\\%s [%d]" % (name, index) if len(net["bits"]) > 1 else "\\" + name)
    lines = []
    skipping = False
    for line in text.split("\n"):
        found = re.match(r"^\s*cell \$ne (\S+)$", line)
        if found and found.group(1) in settled:
            skipping = True
            lines.append("  connect %s 1'0" % spelled[settled[found.group(1)]])
            continue
        if skipping:
            skipping = line.strip() != "end"
            continue
        lines.append(line)
    return "\n".join(lines)


def mark_pairs(text, pairs):
    """Clocks each register pair from a wire of its own, which opt_merge must match to merge."""
    lines = []
    clocks = set()
    cell = None
    for line in text.split("\n"):
        found = re.match(r"^\s*cell (\S+) (\S+)$", line)
        if found:
            cell = found.group(2)
        elif line.strip() == "end":
            cell = None
        clock = re.match(r"^(\s*)connect \\(CLK|C) ", line)
        if clock and cell in pairs:
            clocks.add(pairs[cell])
            line = "%sconnect \\%s \\miter_clock_%d" % (clock.group(1), clock.group(2), pairs[cell])
        lines.append(line)
    text = "\n".join(lines)
    declarations = "".join("  wire \\miter_clock_%d\n" % number for number in sorted(clocks))
    return re.sub(r"^(module \\proof\n)", lambda found: found.group(1) + declarations, text, count=1, flags=re.M)


def escaped(name):
    return "\\" + name if re.search(r"[^A-Za-z0-9_$]", name) else name


def register_cells(module):
    return {name: cell["connections"]["Q"] for name, cell in module["cells"].items()
            if is_register(cell["type"])}


def register_ties(named, purged, registers, start):
    """Pairs the register bits of the two copies by name, for start values that agree.

    named is the merged miter with every name, purged the same with one name a net, which is the
    spelling sat takes. A register bit of the miter must hold at most one register bit of each copy,
    and two only if they share a name: any other merge would tie start values that may differ.
    """
    cells = register_cells(named)
    outputs = {bit for bits in cells.values() for bit in bits if isinstance(bit, int)}
    where = {bit: (cell, index) for cell, bits in cells.items() for index, bit in enumerate(bits)}
    held = {}
    for name, net in named["netnames"].items():
        side, _, rest = name.partition(".")
        if side not in registers:
            continue
        for index, bit in enumerate(net["bits"]):
            if bit in outputs and (rest, index) in registers[side]:
                held.setdefault(bit, {}).setdefault(side, set()).add(registers[side][(rest, index)])
    names = {side: {} for side in registers}
    for side, table in registers.items():
        for key, bit in table.items():
            names[side].setdefault(bit, set()).add(key)

    merged = []
    for bit, sides in held.items():
        if any(len(found) > 1 for found in sides.values()):
            merged.append(bit)
        elif len(sides) == 2:
            (gold,), (gate,) = sides["gold"], sides["gate"]
            if not names["gold"][gold] & names["gate"][gate]:
                merged.append(bit)
    if merged:
        example = sorted("%s[%d]" % sorted(names[side][next(iter(found))])[0]
                         for bit in merged[:4] for side, found in held[bit].items())
        raise CaseError("the miter merged registers that may start apart: %s" % ", ".join(example))

    gate_bits = {}
    for bit, sides in held.items():
        if set(sides) == {"gate"}:
            gate_bits[next(iter(sides["gate"]))] = bit
    pairs = []
    if "shadow_q" in named["netnames"] and "shadow_ref" in named["netnames"]:
        for shadow, reference in zip(named["netnames"]["shadow_q"]["bits"], named["netnames"]["shadow_ref"]["bits"]):
            if shadow != reference and shadow in where and reference in where:
                pairs.append((shadow, reference))
    for bit, sides in held.items():
        if set(sides) != {"gold"}:
            continue
        partners = {registers["gate"][key] for key in names["gold"][next(iter(sides["gold"]))]
                    if key in registers["gate"]}
        if len(partners) == 1:
            partner = gate_bits.get(partners.pop())
            if partner is not None:
                pairs.append((partner, bit))

    spelled = {}
    for name, net in sorted(purged["netnames"].items(), key=lambda item: item[0].startswith("$")):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                spelled.setdefault(bit, (name, index))
    purged_cells = register_cells(purged)

    def spell(bit):
        cell, index = where[bit]
        return spelled[purged_cells[cell][index]]

    ties = []
    for gate, gold in sorted(pairs, key=lambda pair: (spell(pair[0]), spell(pair[1]))):
        (gate_name, gate_index), (gold_name, gold_index) = spell(gate), spell(gold)
        last = ties[-1] if ties else None
        if last and last[0] == gate_name and last[2] == gold_name and last[1][1] + 1 == gate_index \
                and last[3][1] + 1 == gold_index and last[1][1] - last[1][0] == last[3][1] - last[3][0]:
            last[1][1] = gate_index
            last[3][1] = gold_index
        else:
            ties.append([gate_name, [gate_index, gate_index], gold_name, [gold_index, gold_index]])
    starts = []
    for name, value in start:
        full = name if name.startswith("protocol.") else "gold." + name
        bits = named["netnames"].get(full, {}).get("bits", [])
        if not bits or not all(bit in where for bit in bits):
            raise CaseError("start %s is no register of the unit" % name)
        size, _, digits = value.partition("'")
        number = int(digits[1:], {"b": 2, "d": 10, "h": 16}[digits[0]]) if digits else int(size)
        if digits and int(size) != len(bits):
            raise CaseError("start %s is %d bits wide" % (name, len(bits)))
        runs = []
        for index, bit in enumerate(bits):
            wire, position = spell(bit)
            level = (number >> index) & 1
            if runs and runs[-1][0] == wire and runs[-1][2] + 1 == position:
                runs[-1][2] = position
                runs[-1][3].append(level)
            else:
                runs.append([wire, position, position, [level]])
        for wire, low, high, levels in runs:
            starts.append(("%s[%d:%d]" % (wire, high, low),
                           "%d'b%s" % (len(levels), "".join(str(level) for level in reversed(levels)))))

    shared = {bit for bit, sides in held.items() if len(sides) == 2}
    tied = {bit for pair in pairs for bit in pair}
    loose = len({bit for bit in outputs if bit in held} - tied - shared)
    return [("%s[%d:%d]" % (gate, high, low), "%s[%d:%d]" % (gold, high2, low2))
            for gate, (low, high), gold, (low2, high2) in ties], starts, loose


def plain(name):
    return re.sub(r"[\[\]]", "_", name)


def sanitize(text):
    """Spells every escaped name without brackets, so that commands can take it as a signal."""
    return re.sub(r"\\(\S*[\[\]]\S*)", lambda found: "\\" + plain(found.group(1)), text)


def prove(case, folder, ports, registers, protocol, cuts, substitute, free, lemmas, stage, remaining,
          differ=None, invariants=()):
    """One miter and its induction; returns (verdict, length, detail)."""
    top = miter_top(ports, protocol, cuts, [(width, unless) for _, _, _, width, unless in lemmas],
                    differ is not None, invariants)
    (folder / (stage + "_top.sv")).write_text(top)
    commands = ["read_rtlil gold.il", "read_rtlil gate.il"]
    if case["protocol"]:
        commands.append("read_verilog -sv -formal %s" % (ROOT / case["protocol"]))
    commands += ["read_verilog -sv -formal %s_top.sv" % stage, "hierarchy -top proof", "proc", "chformal -lower", "flatten",
                 "cd proof"]
    for number, (name, _) in enumerate(cuts):
        commands.append("connect -set gold_cut%d %s" % (number, escaped("gold." + name)))
        commands.append("connect -set gate_cut%d %s" % (number, escaped("gate." + name)))
    for number, (first, second, unless, _, _) in enumerate(lemmas):
        commands.append("connect -set lemma%d_a %s" % (number, escaped(first)))
        commands.append("connect -set lemma%d_b %s" % (number, escaped(second)))
        if unless:
            commands.append("connect -set lemma%d_unless %s" % (number, escaped(unless)))
    for number, (_, signals) in enumerate(invariants):
        for index, (name, _) in enumerate(signals):
            commands.append("connect -set invariant%d_%d %s" % (number, index, escaped(name)))
    for name in substitute:
        commands.append("connect -unset %s" % escaped("gate." + name))
        commands.append("connect -set %s %s" % (escaped("gate." + name), escaped("gold." + name)))
    commands += ["cd ..", "techmap -map +/techmap.v t:$*dff*", "opt_clean", "write_rtlil joined.il",
                 "write_json joined.json", ""]
    yosys("\n".join(commands), folder, stage + "_miter", remaining())

    # Logic the copies share is merged, registers only with their namesake in the other copy:
    # merging two registers of one copy would tie start values that may differ.
    joined = json.loads((folder / "joined.json").read_text())["modules"]["proof"]
    text = (folder / "joined.il").read_text()
    shadows = []
    if differ is not None:
        text, shadows = shadow_registers(text, joined, differ)
        (folder / "joined.il").write_text(text)
        yosys("read_rtlil joined.il\nopt_clean\nwrite_rtlil joined.il\nwrite_json joined.json\n", folder,
              stage + "_shadow", remaining())
        joined = json.loads((folder / "joined.json").read_text())["modules"]["proof"]
        text = (folder / "joined.il").read_text()
    pairs = register_pairs(joined, bool(shadows))
    (folder / "joined.il").write_text(mark_pairs(text, pairs))
    commands = ["read_rtlil joined.il"] + ["opt_expr -keepdc", "opt_merge", "opt_clean"] * 3
    commands += ["write_rtlil merged.il", "write_json merged.json", ""]
    yosys("\n".join(commands), folder, stage + "_merge", remaining())
    merged = json.loads((folder / "merged.json").read_text())["modules"]["proof"]
    (folder / "merged.il").write_text(drop_settled(((folder / "merged.il").read_text()), merged))
    commands = ["read_rtlil merged.il", "opt_clean"]
    if free:
        # signals the copies share, cut free: any value they may take is covered
        commands.append("cutpoint %s" % " ".join("w:gold.%s" % name for name in free))
        commands += ["opt_clean"]
    commands += ["write_json %s_named.json" % stage, "opt_clean -purge", "write_rtlil %s.il" % stage,
                 "write_json %s.json" % stage, ""]
    yosys("\n".join(commands), folder, stage + "_cone", remaining())
    named = json.loads((folder / (stage + "_named.json")).read_text())["modules"]["proof"]
    purged = json.loads((folder / (stage + ".json")).read_text())["modules"]["proof"]
    ties, starts, loose = register_ties(named, purged, registers, case["start"])
    start = []
    if case["reset"]:
        if "rst_n" not in ports:
            raise CaseError("reset given, but the unit has no rst_n")
        for step in range(1, case["reset"] + 1):
            start += ["-set-at", str(step), "rst_n", "0"]
    # start values are set as values in the first cycle: sat takes -set-init only on the one name
    # that it keeps for a net
    for name, value in starts:
        start += ["-set-at", "1", name, value]
    for gate, gold in ties:
        start += ["-set-at", "1", gate, gold]
    (folder / (stage + "_ties.txt")).write_text("".join("%s = %s\n" % pair for pair in ties)
                                                + "register bits without a partner: %d\n" % loose)

    # k-induction in two runs: the induction step from any state, then the base case as a bounded
    # check from the start, to the induction length or, without one, to the step limit (sat's own
    # base case keeps its states apart, and so missed a difference once the start was constrained)
    if case["expect"] == "different":
        # a case that must fail looks for its difference first
        status, text = sat(folder, stage + "_base", ["-seq", str(case["steps"]), "-prove", "trigger", "0",
                                                     "-set-assumes"] + start, remaining)
        if "SAT proof finished - model found: FAIL!" in text:
            return counterexample(text, case["steps"])
    induction = ["-tempinduct-inductonly", "-prove", "trigger", "0", "-set-assumes", "-maxsteps",
                 str(case["steps"])]
    status, text = sat(folder, stage + "_step", induction, remaining)
    if status is None:
        return "undecided", 0, "time-out in the induction step"
    lengths = re.findall(r"Trying induction with length (\d+)", text)
    length = int(lengths[-1]) if lengths else 0
    closed = status == 0 and bool(re.search(r"^Induction step proven: SUCCESS!$", text, re.M))
    if not closed and "Reached maximum number of time steps" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line]
        return "error", length, " / ".join(errors[:2]) or "no verdict in %s_step.log" % stage

    depth = length if closed else case["steps"]
    base = ["-seq", str(depth), "-prove", "trigger", "0", "-set-assumes"] + start
    status, text = sat(folder, stage + "_base", base, remaining)
    if status is None:
        return "undecided", length, "time-out in the base case"
    if "SAT proof finished - model found: FAIL!" in text:
        return counterexample(text, depth)
    if status != 0 or "SAT proof finished - no model found: SUCCESS!" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line]
        return "error", length, " / ".join(errors[:2]) or "no verdict in %s_base.log" % stage
    if not closed:
        return "undecided", length, "no induction up to %d steps, no difference in %d" % (depth, depth)
    return "proved", length, "induction length %d" % length


def counterexample(text, depth):
    failed = re.findall(r"^\s+(\d+)\s+\\trigger\s+1\s+1\b", text, re.M)
    return "counterexample", 0, "difference in cycle %s" % (failed[0] if failed else "<= %d" % depth)


def sat(folder, name, options, remaining):
    script = "read_rtlil %s.il\nhierarchy -top proof\nsat %s -verify -show-inputs -show trigger proof\n" % (
        name.rpartition("_")[0], " ".join(options))
    (folder / (name + ".ys")).write_text(script)
    return run([YOSYS, "-s", name + ".ys"], folder, name + ".log", remaining())


def proof_case(case, folder, deadline):
    def remaining():
        left = deadline - time.time()
        if left <= 0:
            raise CaseError("out of time")
        return left

    copy_rtl(case, folder / "gold", mutate=False)
    copy_rtl(case, folder / "gate", mutate=True)
    ports, nets, gold_registers = build_unit(case, folder, "gold", remaining)
    gate_ports, _, gate_registers = build_unit(case, folder, "gate", remaining)
    widths = {name: len(bits) for name, bits in nets.items()}
    if gate_ports != ports:
        raise CaseError("the mutant's ports differ from the unit's")
    registers = {"gold": gold_registers, "gate": gate_registers}
    protocol, protocol_widths = protocol_ports(case, folder, remaining)
    cuts = []
    for name in case["cut"]:
        found = re.fullmatch(r"([^\[\]]+)(?:\[(\d+):(\d+)\])?", name)
        if not found or found.group(1) not in widths:
            raise CaseError("cut %s is no signal of the flattened unit" % name)
        width = widths[found.group(1)]
        if found.group(2):
            high, low = int(found.group(2)), int(found.group(3))
            if not low <= high < width:
                raise CaseError("cut %s lies outside its signal" % name)
            width = high - low + 1
        cuts.append((name, width))
    for name in case["free"]:
        if name not in widths:
            raise CaseError("free %s is no signal of the flattened unit" % name)

    def width(name):
        side, _, rest = name.partition(".")
        table = protocol_widths if side == "protocol" else widths
        if rest not in table:
            raise CaseError("lemma signal %s not found" % name)
        return table[rest]
    lemmas = []
    for first, second, unless in case["lemma"]:
        if width(first) != width(second):
            raise CaseError("lemma %s and %s differ in width" % (first, second))
        lemmas.append((first, second, unless, width(first), width(unless) if unless else 0))
    invariants = []
    for text in case["invariant"]:
        signals = []
        for found in SIGNAL.finditer(text):
            if found.group(0) not in [name for name, _ in signals]:
                signals.append((found.group(0), width(found.group(0))))
        number = len(invariants)
        wires = {name: "invariant%d_%d" % (number, index) for index, (name, _) in enumerate(signals)}
        invariants.append((SIGNAL.sub(lambda found: wires[found.group(0)], text), signals))

    if not cuts:
        return prove(case, folder, ports, registers, protocol, [], [], case["free"], lemmas, "ports", remaining,
                     case["differ"], invariants)

    # The cut signals are shown equal first; the ports are then compared with the mutant reading
    # the original's cut signals, which is sound because the two agree in every cycle.
    verdict, length, detail = prove(case, folder, ports, registers, protocol, cuts, [], case["free"], lemmas,
                                    "cut", remaining, case["differ"], invariants)
    if verdict != "proved":
        return verdict, length, "cut: " + detail
    if drives_cut_only(case, nets):
        return verdict, length, "cut: %s; ports: the edit only drives the cut" % detail
    verdict, second, more = prove(case, folder, ports, registers, protocol, [], case["cut"], [], [], "ports",
                                  remaining)
    return verdict, max(length, second), "cut: %s; ports: %s" % (detail, more)


def drives_cut_only(case, nets):
    """True when every edit only rewrites the right-hand side of an assignment to a cut signal:
    a continuous assignment, or a one-line nonblocking assignment to a cut register.

    The mutant that reads the original's cut is then the original itself, so the ports need no
    second miter. A cut inside an instance (u_tile2.run_start) counts only when every signal of that
    name in the unit is the cut itself, since every instance of the edited module takes the edit.
    """
    def is_cut(name):
        if name in case["cut"]:
            return True
        for cut in case["cut"]:
            if cut.endswith("." + name) and cut in nets:
                if all(bits == nets[cut] for net, bits in nets.items() if net.rpartition(".")[2] == name):
                    return True
        return False

    for _, _, old, new in case["edits"]:
        if len(old) != len(new):
            return False
        for before, after in zip(old, new):
            for pattern, rest in ((r"^\s*assign\s+(\w+)\s*=(?!=)", r"^\s*assign\s+%s\s*=(?!=).*;\s*$"),
                                  (r"^\s*(\w+)\s*<=", r"^\s*%s\s*<=.*;\s*$")):
                left = re.match(pattern, before)
                if left:
                    break
            if not left or not is_cut(left.group(1)) or not re.match(rest % left.group(1), after):
                return False
    return True


# unit test

def test_case(case, folder, deadline):
    results = {}
    for side, mutate in (("gold", False), ("gate", True)):
        copy_rtl(case, folder / side, mutate)
        left = deadline - time.time()
        if left <= 0:
            return "undecided", 0, "out of time"
        status, text = run([sys.executable, str(ROOT / case["test"]), "--rtl", str(folder / side / "rtl"),
                            "--build", str(folder / side / "test")], folder, side + "_test.log", left)
        if status is None:
            return "undecided", 0, "test time-out on the %s" % ("mutant" if mutate else "original")
        results[side] = (status, text)
    gold_status, gold_text = results["gold"]
    gate_status, gate_text = results["gate"]
    if gold_status != 0:
        return "error", 0, "the test fails on the original RTL"
    if gate_status == 0:
        return "missed", 0, "the test passes on the mutant"
    failure = [line.strip() for line in gate_text.splitlines() if "ERROR" in line or "FAIL" in line]
    return "caught", 0, failure[0] if failure else "the test fails on the mutant"


# main

def run_case(case, timeout_scale):
    folder = BUILD / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    deadline = start + case["timeout"] * timeout_scale
    try:
        if case["test"]:
            verdict, length, detail = test_case(case, folder, deadline)
        else:
            verdict, length, detail = proof_case(case, folder, deadline)
    except CaseError as error:
        verdict, length, detail = "error", 0, str(error)
    seconds = time.time() - start
    wanted = {"equivalent": "proved", "different": "counterexample", "caught": "caught"}[case["expect"]]
    return verdict == wanted, verdict, detail, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="case names (default: every case)")
    parser.add_argument("--jobs", type=int, default=2, help="cases run at once (at most 2)")
    parser.add_argument("--timeout-scale", type=float, default=1.0, help="factor on every case's time limit")
    args = parser.parse_args()

    start = time.time()
    paths = sorted(CASES.glob("*.mutant"))
    if args.cases:
        paths = [CASES / (name + ".mutant") for name in args.cases]
    cases = []
    try:
        for path in paths:
            if not path.is_file():
                raise CaseError("no case %s" % path.name)
            cases.append(read_case(path))
    except CaseError as error:
        print("FAIL  %s" % error)
        return 1
    if not cases:
        print("FAIL  no cases under %s" % CASES.relative_to(ROOT))
        return 1
    if not args.cases and not any(case["expect"] == "different" for case in cases):
        print("FAIL  no case expects a difference, so a blind setup would pass")
        return 1
    if shutil.which(YOSYS) is None:
        print("FAIL  %s not found" % YOSYS)
        return 1

    BUILD.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(CORES, args.jobs))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, args.timeout_scale), cases))

    failed = 0
    width = max(len(case["name"]) for case in cases)
    for case, (passed, verdict, detail, seconds) in zip(cases, results):
        failed += not passed
        print("%s  %-*s  %-10s %-15s %6.1f s  %s" % ("PASS" if passed else "FAIL", width, case["name"],
                                                    case["expect"], verdict, seconds, detail))
    print("%d of %d cases as expected, %.1f s" % (len(cases) - failed, len(cases), time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
