#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import physics  # noqa: E402
from model import pvfloat as pf  # noqa: E402
from model.engine import CFG_CONTROL, CFG_DIMAX, CFG_GCEIL, CFG_IMAX, Tile  # noqa: E402

BUILD = ROOT / "build" / "tile" / "smoke"
PACKAGES = ["rtl/pv_arith_pkg.sv", "rtl/pv_lane_pkg.sv"]
TESTBENCH = "tests/unit/pv_tile_smoke_tb.sv"
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# string k: module type, enable, irradiance of modules 0..19 (W/m2)
STRINGS = (
    (0, 1, [820.0] * 20),
    (1, 1, [140.0] * 4 + [760.0] * 16),
    (5, 0, [600.0] * 20),
    (3, 1, [230.0 + 15.0 * m for m in range(20)]),
)
TEMPERATURE = 312.0
STRING_FIELDS = ("rs", "gsh", "scale0", "scale1", "scale2", "vmax")


def f24(value):
    return pf.from_float(value)


def op_word(parameters, irradiance, temperature):
    iph, b, c = physics.module_terms(parameters, irradiance, temperature)
    fields = (f24(iph), f24(b), f24(-c))
    return sum(pf.f24_to_op(field) << (21 * i) for i, field in enumerate(fields))


class Case:
    def __init__(self):
        self.tile = Tile()
        self.lines = []

    def cfg(self, address, data):
        self.tile.write_cfg(address, data)
        self.lines.append("cfg %02x %06x" % (address, data))

    def op(self, m, word):
        self.tile.write_op(m, word)
        self.lines.append("op %02x %016x" % (m, word))

    def string_terms(self, k, type_index, irradiance):
        parameters = physics.type_parameters(physics.MODULE_TYPES[type_index])
        for m in range(20):
            self.op(20 * k + m, op_word(parameters, irradiance[m], TEMPERATURE))
        return parameters

    def step(self, active, vin):
        results = self.tile.step(f24(vin), bool(active))
        self.lines.append("step %x %06x" % (active, f24(vin)))
        return results

    def expect(self, results):
        if results is None:
            self.lines.append("none")
            return
        for k, (current, conductance) in enumerate(results):
            self.lines.append("expect %x %06x %06x" % (k, current, conductance))


def build_case():
    case = Case()

    # operating points first, while the root gate is still closed
    parameters = [case.string_terms(k, type_index, irradiance)
                  for k, (type_index, _, irradiance) in enumerate(STRINGS)]
    for k, (_, enable, _) in enumerate(STRINGS):
        case.cfg(8 * k, enable)
        for field, name in enumerate(STRING_FIELDS, start=1):
            case.cfg(8 * k + field, f24(parameters[k][name]))
    case.cfg(CFG_IMAX, f24(physics.IMAX))
    case.cfg(CFG_DIMAX, f24(physics.DIMAX))
    case.cfg(CFG_GCEIL, f24(physics.GCEIL))
    case.cfg(CFG_CONTROL, 3)
    case.lines.append("idle 8")

    # cold step; its gap brings new string and tile registers and new terms for string 3
    results = case.step(1, 600.0)
    case.cfg(8 * 2, 1)
    case.cfg(8 * 0 + 1, f24(1.1 * parameters[0]["rs"]))
    case.cfg(8 * 3 + 4, f24(0.9))
    case.cfg(CFG_DIMAX, f24(4.0))
    case.cfg(CFG_GCEIL, f24(32.0))
    case.string_terms(3, STRINGS[3][0], [650.0] * 20)
    case.expect(results)

    # warm step; the tile is disabled in its gap and must still report
    results = case.step(1, 655.0)
    case.cfg(CFG_CONTROL, 0)
    case.expect(results)
    case.lines.append("idle 8")
    case.lines.append("closed")
    case.expect(case.step(0, 655.0))

    # enabled again with a cold start
    case.cfg(CFG_CONTROL, 3)
    case.expect(case.step(1, 610.0))
    return case.lines


def run(command, log):
    print("+ " + " ".join(shlex.quote(str(part)) for part in command))
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    return result.returncode, text


def main():
    parser = argparse.ArgumentParser(description="Steps of a configured, cold-started pv_tile against the model.")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--case", type=Path, help="play this case file in place of the generated one")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not (Path(flow_home) / KIT_CELLS).is_file():
        print("FAIL: the kit's cell models are not found under $FLOW_HOME")
        return 1
    kit_cells = str(Path(flow_home) / KIT_CELLS)
    verilate = shlex.split(os.environ.get("SIM_VERILATE", "verilator"))

    BUILD.mkdir(parents=True, exist_ok=True)
    waiver = BUILD / "kit_cells.vlt"
    waiver.write_text('`verilator_config\nlint_off -file "%s"\n' % kit_cells)
    common = ["--timescale", "1ps/1ps", "-Wno-SPECIFYIGN", "-y", "rtl", "-y", "models", str(waiver)] + PACKAGES

    # lint of the tile
    status, text = run(verilate + ["--lint-only", "-Wall", "--top-module", "pv_tile"] + common
                       + ["rtl/pv_tile.sv", kit_cells], BUILD / "lint.log")
    if status != 0:
        print(text)
        print("FAIL: lint")
        return 1

    # case
    case = args.case
    if case is None:
        case = BUILD / "case.txt"
        case.write_text("\n".join(build_case()) + "\n")

    # build and run
    binary = BUILD / "obj" / "pv_tile_smoke"
    status, text = run(verilate + ["--binary", "--timing", "-j", "4", "--x-assign", "unique", "--x-initial", "unique",
                                   "--top-module", "pv_tile_smoke_tb", "--Mdir", str(BUILD / "obj"),
                                   "-o", "pv_tile_smoke"] + common + [TESTBENCH, kit_cells], BUILD / "build.log")
    if status != 0:
        print(text)
        print("FAIL: build")
        return 1

    status, text = run([str(binary), "+case=%s" % case.resolve(), "+verilator+rand+reset+2",
                        "+verilator+seed+%d" % args.seed], BUILD / "run.log")
    print(text)
    if status != 0 or "PASS" not in text:
        print("FAIL: simulation")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
