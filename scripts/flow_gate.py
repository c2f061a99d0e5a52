#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# key under LEVEL.flow., report, figure, what the figure counts, report with the names behind it
CHECKS = [
    ("unconstrained", "checks", "unconstrained_endpoints", "untimed endpoints and ports without a delay", "check_setup"),
    ("unclocked", "checks", "unclocked_registers", "register clock pins with no clock or several", "check_setup"),
    ("sdc", "checks", "unmatched_constraints", "constraint patterns that match nothing", "sdc_unmatched"),
    ("placement", "checks", "placement_faults", "illegally placed instances", "placement"),
    ("macros", "checks", "macro_faults", "macro faults", "macros"),
    ("supply", "checks", "unconnected_supply_pins", "supply pins off a supply net", "supply"),
    ("drc", "checks", "route_violations", "router DRC violations", "route_drc"),
    ("setup", "summary", "wns_ps", "worst setup slack (ps)", None),
    ("hold", "summary", "hold_ps", "worst hold slack (ps)", None),
]
EQUIVALENCE = ("equivalence", "equivalence", "unproved", "final netlist not proved equal to the RTL", None)
SLACKS = {"setup", "hold"}
# Sign-off's items that the flow's slacks stand for. A pending row of the sign-off item, the form that a
# locked pending list allows, opens the gate's check as well.
SIGNOFF_ITEMS = {"slack:setup/func/SS": "setup", "slack:hold/func/FF": "hold"}
SHOWN = 5


class Unreadable(Exception):
    pass


def read_figures(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+)\s+(-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            raise Unreadable(f"{path}:{number}: can't read '{line}'")
        figures[match[1]] = float(match[2])
    return figures


def read_pending(path, level):
    """{check: reason} of the rows LEVEL.flow.CHECK and LEVEL:ITEM for the sign-off items in SIGNOFF_ITEMS; any
    other row is left to its owner."""
    rows, problems = {}, []
    if not path.is_file():
        return rows, problems
    prefix = f"{level}.flow."
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        name, _, item = key.partition(":")
        if name == level and item in SIGNOFF_ITEMS:
            check = SIGNOFF_ITEMS[item]
        elif key.startswith(prefix):
            check = key[len(prefix):]
        else:
            continue
        if check not in {entry[0] for entry in CHECKS + [EQUIVALENCE]}:
            problems.append(f"{path}: {key} names no check of the gate")
        elif len(reason.split()) < 3:
            problems.append(f"{path}: {key} needs its reason, in three words or more")
        else:
            rows[check] = reason.strip()
    return rows, problems


def details(reports, stage, name):
    path = reports / f"{stage}.{name}.rpt"
    if not path.is_file():
        return []
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
    return lines[:SHOWN] + ([f"... {len(lines) - SHOWN} more lines in {path}"] if len(lines) > SHOWN else [])


def main():
    parser = argparse.ArgumentParser(description="Gate a level of the layout flow on the reports of its last stage.")
    parser.add_argument("level", help="design name, which starts the level's keys in the pending list")
    parser.add_argument("--dir", type=Path, help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--stage", default="6_final", help="last stage (default 6_final)")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--equivalence", action="store_true",
                        help="also gate on the equivalence verdict of the final netlist (reports/equivalence.rpt)")
    args = parser.parse_args()
    checks = CHECKS + ([EQUIVALENCE] if args.equivalence else [])
    folder = args.dir or Path("build") / args.level
    reports = folder / "reports"

    rows, problems = read_pending(args.pending, args.level)
    figures, states = {}, {}
    for kind in ("summary", "checks") + (("equivalence",) if args.equivalence else ()):
        path = reports / (f"{kind}.rpt" if kind == "equivalence" else f"{args.stage}.{kind}.rpt")
        try:
            figures[kind] = read_figures(path)
        except Unreadable as error:
            problems.append(str(error))
            continue
        database = folder / f"{args.stage}.odb"
        if database.is_file() and database.stat().st_mtime > path.stat().st_mtime:
            problems.append(f"{path} is older than {database}: rerun the stage")

    print(f"flow gate: {args.level}, stage {args.stage}, reports in {reports}")
    for check, kind, name, what, detail in checks:
        key = f"{args.level}.flow.{check}"
        value = figures.get(kind, {}).get(name)
        if value is None:
            states[check] = "fail"
            if kind in figures:
                problems.append(f"{kind} report of {reports} has no {name}")
            print(f"FAIL  {key:<28} {what}: not reported")
            continue
        passed = value >= 0 if check in SLACKS else value == 0
        shown = f"{value:+.1f}" if check in SLACKS else f"{value:.0f}"
        if passed:
            states[check] = "pass"
            print(f"PASS  {key:<28} {what}: {shown}")
            if check in rows:
                problems.append(f"nothing fails under the pending row {key}: remove the row")
            continue
        states[check] = "open" if check in rows else "fail"
        print(f"{states[check].upper():<5} {key:<28} {what}: {shown}" + (f" [open: {rows[check]}]" if check in rows else ""))
        if detail:
            for line in details(reports, args.stage, detail):
                print(f"        {line}")

    for problem in problems:
        print(f"error: {problem}")
    verdict = "FAIL" if problems or "fail" in states.values() else "OPEN" if "open" in states.values() else "PASS"
    print(f"flow gate {args.level} {args.stage}: {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
