#!/usr/bin/env python3
"""Flat timing of pv_engine across the hierarchy, against each level's own timing."""

import argparse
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

from flow_gate import Unreadable, read_figures  # noqa: E402
from stamp import digest, tcl_settings  # noqa: E402
import design_files as df  # noqa: E402

SCRIPT = "flow/lib/flat_timing.tcl"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
KIT = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")
CLASSES = ("inside_tile", "top_to_tile", "tile_to_top", "tile_to_tile", "top_to_top", "from_ports", "to_ports")
ACROSS = ("top_to_tile", "tile_to_top", "tile_to_tile")
PORTS = ("from_ports", "to_ports")
TOP_CLASSES = ("top_to_top",) + ACROSS + PORTS
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "endpoints", "setup_violations",
           "hold_violations", "clock_mean_top_ps", "clock_mean_rg_clk_ps", "unconstrained_endpoints", "unannotated_loaded_drivers", "unannotated_unloaded_drivers",
           "load_s", "analysis_s")
NUMBER = r"-?\d+(?:\.\d+)?"


def shown(value, signed=True):
    if value is None:
        return "n/a"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def relative(path):
    path = Path(path)
    try:
        return str(path.relative_to(ROOT)) if path.is_absolute() else str(path)
    except ValueError:
        return str(path)


# sessions

class Session:
    def __init__(self, mode, corner, model, out):
        self.mode, self.corner, self.model = mode, corner, model
        self.folder = out / (f"{mode}_{corner}" if model == "netlist" else f"views/{mode}_{corner}")
        self.status = None
        self.seconds = None
        self.peak_gb = None
        self.note = ""

    @property
    def name(self):
        return f"{self.mode} {self.corner}" + (" (views)" if self.model == "view" else "")


def available_gb():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) / 2**20
    return 0.0


def start(session, args, environment, cpus):
    session.folder.mkdir(parents=True, exist_ok=True)
    (session.folder / "summary.rpt").unlink(missing_ok=True)
    variables = dict(environment, FLAT_MODE=session.mode, FLAT_CORNER=session.corner,
                     FLAT_TILE_MODEL=session.model, FLAT_OUT=str(session.folder),
                     FLAT_TILE_LIB=str(args.tile / f"views/pv_tile_{KIT[session.corner]}.lib"))
    log = session.folder / "session.log"
    command = f"{args.command} -log {shlex.quote(str(log))} {SCRIPT}"
    with open(session.folder / "session.out", "w") as output:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, env=variables, stdout=output,
                                   stderr=subprocess.STDOUT, preexec_fn=lambda: os.sched_setaffinity(0, cpus))
    session.started = time.monotonic()
    print(f"started {session.name} on CPUs {min(cpus)}-{max(cpus)}, {available_gb():.0f} GB free", flush=True)
    return process


def run_sessions(sessions, args, environment):
    allowed = sorted(os.sched_getaffinity(0))
    slots = [set(allowed[i * args.threads:(i + 1) * args.threads]) or set(allowed) for i in range(args.jobs)]
    waiting = list(sessions)
    running = {}
    blocked_since = None
    while waiting or running:
        free = [slot for slot in range(args.jobs) if slot not in running]
        if waiting and free:
            session = waiting[0]
            needed = args.free_gb if session.model == "netlist" else 1.0
            if available_gb() >= needed:
                waiting.pop(0)
                running[free[0]] = (session, start(session, args, environment, slots[free[0]]))
                blocked_since = None
                continue
            blocked_since = blocked_since or time.monotonic()
            if not running and time.monotonic() - blocked_since > args.memory_wait:
                waiting.pop(0)
                session.status = -1
                session.note = f"not started: {available_gb():.0f} GB free, {needed:.0f} GB needed"
                print(f"{session.name}: {session.note}", flush=True)
                blocked_since = None
                continue
        finished = False
        for slot, (session, process) in list(running.items()):
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid == 0:
                continue
            session.status = os.waitstatus_to_exitcode(status)
            session.seconds = time.monotonic() - session.started
            session.peak_gb = usage.ru_maxrss / 2**20
            print(f"finished {session.name}: exit {session.status}, {session.seconds:.0f} s, "
                  f"peak {session.peak_gb:.1f} GB", flush=True)
            del running[slot]
            finished = True
        if not finished:
            time.sleep(2)


# reading

def read_summary(path):
    if not path.is_file():
        raise Unreadable(f"{relative(path)} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, rest = line.strip().partition(" ")
        if key == "unannotated_driver":
            values.setdefault(key, []).append(rest)
        else:
            values[key] = rest.strip()
    summary = {"figures": {}, "paths": {}, "tiles": {}}
    for key in FIGURES:
        if key not in values or not re.fullmatch(NUMBER, values[key]):
            raise Unreadable(f"{relative(path)}: no figure {key}")
        summary["figures"][key] = float(values[key])
    for check in CHECKS:
        for name in CLASSES:
            key = f"{check}_{name}"
            text = values.get(key)
            if text is None:
                raise Unreadable(f"{relative(path)}: no line {key}")
            if text == "none":
                summary["paths"][(check, name)] = None
                continue
            match = re.fullmatch(rf"({NUMBER}) (\S+) (\S+)", text)
            if not match:
                raise Unreadable(f"{relative(path)}: can't read {key} '{text}'")
            summary["paths"][(check, name)] = (float(match[1]), match[2], match[3])
    text = values.get("clock_reference")
    match = re.fullmatch(rf"(\S+) ({NUMBER}) ({NUMBER}) ({NUMBER})", text or "")
    if text != "none" and not match:
        raise Unreadable(f"{relative(path)}: can't read clock_reference '{text}'")
    summary["reference"] = (match[1], float(match[2]), float(match[3]), float(match[4])) if match else None
    for key, text in values.items():
        found = re.fullmatch(r"clock_pin_(\S+)_ps", key)
        if found:
            match = re.fullmatch(rf"({NUMBER}) ({NUMBER}) ({NUMBER})", text)
            if not match and text != "none none none":
                raise Unreadable(f"{relative(path)}: can't read {key} '{text}'")
            mean = values.get(f"clock_mean_{found[1]}_ps", "")
            summary["tiles"][found[1]] = {"pin": float(match[1]) if match else None,
                                          "mean": float(mean) if re.fullmatch(NUMBER, mean) else None}
    summary["unannotated"] = values.get("unannotated_driver", [])
    return summary


def read_paths(path):
    """(slack, corner, startpoint, endpoint) of each path in a report_checks report."""
    paths = []
    start = end = corner = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint: "):
            start, corner = line.split()[1], None
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.startswith("Corner: "):
            corner = line.split()[1]
        else:
            match = re.fullmatch(rf"\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)", line)
            if match and start:
                paths.append((float(match[1]), corner, start, end))
                start = None
    return paths


def stage_figures(folder, stage, problems):
    """{(check, corner): slack} from a level's stage reports; the summary's worst slack goes to the
    corner of the worst path in the setup or hold report."""
    reports = folder / "reports"
    try:
        summary = read_figures(reports / f"{stage}.summary.rpt")
    except Unreadable as error:
        problems.append(str(error))
        return {}
    database = folder / f"{stage}.odb"
    if database.is_file() and database.stat().st_mtime > (reports / f"{stage}.summary.rpt").stat().st_mtime:
        problems.append(f"{relative(reports / f'{stage}.summary.rpt')} is older than {relative(database)}")
    figures = {}
    for check, key in (("setup", "wns_ps"), ("hold", "hold_ps")):
        report = reports / f"{stage}.{check}.rpt"
        if key not in summary or not report.is_file():
            problems.append(f"{relative(reports)}: no {key} or no {check} report of {stage}")
            continue
        paths = read_paths(report)
        if not paths:
            problems.append(f"{relative(report)}: no path")
            continue
        worst = min(paths)
        figures[(check, worst[1])] = summary[key]
    return figures


def signoff_figures(level, definition):
    """{(mode, check, corner): slack} of the newest sign-off report run on this very DEF, and its path."""
    if not definition.is_file():
        return {}, None
    key, sha = relative(definition), digest(definition)
    found = []
    for path in ROOT.glob("build/signoff*/report.json"):
        try:
            data = json.loads(path.read_text())
        except (OSError, ValueError):
            continue
        if data.get("top") != level or data.get("inputs", {}).get(key) != sha:
            continue
        figures = {}
        for name, value in data.get("figures", {}).items():
            match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", name)
            if match:
                figures[(match[2], match[1], match[3])] = value * 1000
        if figures:
            found.append((path.stat().st_mtime, path, figures))
    if not found:
        return {}, None
    _, path, figures = max(found)
    return figures, path


def stamped(hash_file):
    """{path: sha256} of a make stamp."""
    entries = {}
    for line in hash_file.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and re.fullmatch(r"[0-9a-f]{64}", parts[0]):
            entries[parts[1]] = parts[0]
    return entries


def level_agreement(tile, top, stage, problems):
    """The top must be built on the tile's current views, and those written from its current layout."""
    notes = []
    views_hash = tile / "views.hash"
    top_hash = top / f"{stage}.hash"
    for path in (views_hash, top_hash):
        if not path.is_file():
            problems.append(f"{relative(path)} is missing: can't tell which tile the levels were built on")
            return notes
    layout = tile / "6_final.odb"
    recorded = stamped(views_hash).get(relative(layout))
    if recorded is None or not layout.is_file() or recorded != digest(layout):
        problems.append(f"the tile's views were not written from the current {relative(layout)}")
    recorded = stamped(top_hash)
    for view in sorted((tile / "views").glob("pv_tile*.l*")):
        if view.suffix not in (".lib", ".lef"):
            continue
        if relative(view) not in recorded:
            problems.append(f"{relative(top_hash)} does not list {relative(view)}")
        elif recorded[relative(view)] != digest(view):
            problems.append(f"the top's {stage} was built with another {view.name} than the current one")
        else:
            notes.append(f"the top's {stage} was built with the current {view.name}")
    return notes


# the report

def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def slack_of(summary, check, name):
    path = summary["paths"].get((check, name)) if summary else None
    return path[0] if path else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", type=Path, default=Path("build/pv_engine"), help="the top's build folder")
    parser.add_argument("--top-stage", default="6_final", help="the top's last stage (default 6_final)")
    parser.add_argument("--top-netlist", type=Path, help="default TOP/STAGE.v")
    parser.add_argument("--top-spef", type=Path, help="default TOP/STAGE.spef")
    parser.add_argument("--tile", type=Path, default=Path("build/pv_tile"), help="the tile's build folder")
    parser.add_argument("--tile-spef", type=Path, help="default TILE/6_final.spef")
    parser.add_argument("--out", type=Path, default=Path("build/flat"))
    parser.add_argument("--command", default=os.environ.get("PNR") or "openroad -exit -no_splash",
                        help="the layout tool's command, to which -log LOG SCRIPT is added")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once (default 2)")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--threads", type=int, default=4, help="CPUs pinned to each session (default 4)")
    parser.add_argument("--free-gb", type=float, default=8.0, help="free memory a flat session waits for")
    parser.add_argument("--memory-wait", type=float, default=1800, help="seconds to wait for that memory")
    parser.add_argument("--report-only", action="store_true", help="read the sessions of an earlier run")
    args = parser.parse_args()
    os.chdir(ROOT)

    top_netlist = args.top_netlist or args.top / f"{args.top_stage}.v"
    top_spef = args.top_spef or args.top / f"{args.top_stage}.spef"
    tile_netlist = args.tile / "6_final.v"
    tile_spef = args.tile_spef or args.tile / "6_final.spef"
    views = [args.tile / "views/pv_tile.lef"] + [args.tile / f"views/pv_tile_{KIT[c]}.lib" for c in CORNERS]
    problems = []
    missing = [relative(path) for path in [top_netlist, top_spef, tile_netlist, tile_spef] + views
               if not path.is_file()]
    if missing:
        problems.append("missing " + ", ".join(missing))
    kit = ["PLATFORM_DIR", "TECH_LEF", "CELL_LEFS"] + [f"LIBS_{KIT[c]}" for c in CORNERS]
    unset = [name for name in kit if not os.environ.get(name)]
    if unset:
        problems.append("not set: " + " ".join(unset) + " (make exports them)")
    args.out.mkdir(parents=True, exist_ok=True)
    sessions = [Session(mode, corner, model, args.out)
                for model in ("netlist", "view") for mode in MODES for corner in CORNERS]

    started = time.monotonic()
    if not problems and not args.report_only:
        environment = dict(os.environ, FLAT_TOP_NETLIST=str(top_netlist), FLAT_TOP_SPEF=str(top_spef),
                           FLAT_TILE_NETLIST=str(tile_netlist), FLAT_TILE_SPEF=str(tile_spef),
                           FLAT_TILE_LEF=str(views[0]))
        run_sessions(sessions, args, environment)
    elif not problems:
        for session in sessions:
            session.status = 0

    # sessions' summaries
    summaries = {}
    tile_settings = tcl_settings("flow/pv_engine/setup.tcl")
    tile_names = [tile_settings["tile_pattern"] % t for t in range(int(tile_settings["tile_count"]))]
    for session in sessions:
        if session.status is None:
            continue
        if session.status != 0:
            problems.append(f"{session.name}: session failed (exit {session.status}{', ' + session.note if session.note else ''}), "
                            f"see {relative(session.folder / 'session.log')}")
            continue
        try:
            summary = read_summary(session.folder / "summary.rpt")
        except Unreadable as error:
            problems.append(f"{session.name}: {error}")
            continue
        if sorted(summary["tiles"]) != sorted(tile_names):
            problems.append(f"{session.name}: clock lines for {sorted(summary['tiles'])}, not for {tile_names}")
            continue
        summaries[(session.mode, session.corner, session.model)] = summary

    # the levels' own figures
    tile_stage = stage_figures(args.tile, "6_final", problems)
    top_stage = stage_figures(args.top, args.top_stage, problems)
    tile_signoff, tile_signoff_path = signoff_figures("pv_tile", args.tile / "6_final.def")
    top_signoff, top_signoff_path = signoff_figures("pv_engine", args.top / f"{args.top_stage}.def")
    agreement = level_agreement(args.tile, args.top, args.top_stage, problems) if not missing else []

    # findings
    findings = []
    for mode in MODES:
        for corner in CORNERS:
            flat = summaries.get((mode, corner, "netlist"))
            if not flat:
                continue
            figures = flat["figures"]
            for check in CHECKS:
                if figures[f"{check}_wns_ps"] < 0:
                    classes = [(path[0], name.replace("_", " ")) for (kind, name), path in flat["paths"].items()
                               if kind == check and path and name in ("inside_tile",) + TOP_CLASSES]
                    findings.append(f"{mode} {corner}: flat {check} slack {figures[f'{check}_wns_ps']:+.1f} ps, "
                                    f"TNS {figures[f'{check}_tns_ps']:.1f} ps, "
                                    f"{figures[f'{check}_violations']:.0f} endpoints"
                                    + (f", worst {min(classes)[1]}" if classes else ""))
            if figures["unconstrained_endpoints"] > 0:
                findings.append(f"{mode} {corner}: {figures['unconstrained_endpoints']:.0f} unconstrained endpoints, "
                                f"see {relative(args.out / f'{mode}_{corner}/unconstrained.rpt')}")
            if figures["unannotated_loaded_drivers"] > 0:
                findings.append(f"{mode} {corner}: {figures['unannotated_loaded_drivers']:.0f} loaded drivers "
                                f"without parasitics, for example {', '.join(flat['unannotated'][:3])}")

    lines = ["Flat timing of pv_engine across the hierarchy", ""]
    lines += ["Inputs", ""]
    rows = []
    for label, path in (("top netlist", top_netlist), ("top SPEF", top_spef), ("tile netlist", tile_netlist),
                        ("tile SPEF", tile_spef)):
        if path.is_file():
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
            rows.append([label, relative(path), digest(path)[:12], stamp])
        else:
            rows.append([label, relative(path), "missing", ""])
    lines += table(rows, ["input", "file", "sha256", "written"])
    lines.append("")
    lines.append(f"Tile alone: {relative(args.tile / 'reports/6_final.summary.rpt')}"
                 + (f" and {relative(tile_signoff_path)} (sign-off of this DEF)" if tile_signoff_path else
                    "; no sign-off report of this DEF"))
    lines.append(f"Top alone: {relative(args.top / f'reports/{args.top_stage}.summary.rpt')}"
                 + (f" and {relative(top_signoff_path)} (sign-off of this DEF)" if top_signoff_path else
                    "; no sign-off report of this DEF"))
    lines += agreement
    lines.append("")

    # slack by mode and corner
    for check in CHECKS:
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                flat = summaries.get((mode, corner, "netlist"))
                view = summaries.get((mode, corner, "view"))
                stage = mode == "func"
                rows.append([mode, corner,
                             shown(flat["figures"][f"{check}_wns_ps"] if flat else None),
                             shown(slack_of(flat, check, "inside_tile")),
                             shown(worst(slack_of(flat, check, name) for name in TOP_CLASSES)),
                             shown(tile_stage.get((check, corner)) if stage else None),
                             shown(tile_signoff.get((mode, check, KIT[corner]))),
                             shown(view["figures"][f"{check}_wns_ps"] if view else None),
                             shown(top_stage.get((check, corner)) if stage else None),
                             shown(top_signoff.get((mode, check, KIT[corner])))])
        lines.append(f"Worst {check} slack (ps)")
        lines.append("")
        lines += table(rows, ["mode", "corner", "flat", "in tiles", "top paths", "tile stage", "tile sign-off",
                              "top, views", "top stage", "top sign-off"])
        lines.append("")
    lines += ["flat, in tiles and top paths come from the flat sessions: the whole design, the paths inside a "
              "tile, and",
              "the rest, which the top's own timing also covers. top, views: the same top, SDC and SPEF with "
              "the tile's",
              "Liberty view, in this run. Stage figures are those of each level's last stage (func only, at "
              "the corner of",
              "its worst path); sign-off figures are taken from a sign-off report only where it ran on the same "
              "DEF. A tile",
              "alone counts its port paths against the 500 ps budgets of its own constraints, which the flat "
              "run replaces",
              "by the top's real paths.", ""]

    # paths across tile boundaries
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat = summaries.get((mode, corner, "netlist"))
            view = summaries.get((mode, corner, "view"))
            if not flat:
                continue
            for check in CHECKS:
                for name in ACROSS + ("top_to_top",) + PORTS:
                    path = flat["paths"][(check, name)]
                    rows.append([mode, corner, check, name.replace("_", " "),
                                 shown(path[0] if path else None), shown(slack_of(view, check, name)),
                                 f"{path[1]} -> {path[2]}" if path else "no path"])
    lines.append("Worst paths by class")
    lines.append("")
    lines += table(rows, ["mode", "corner", "check", "class", "flat", "views", "startpoint -> endpoint (flat)"])
    lines.append("")

    # clock
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat = summaries.get((mode, corner, "netlist"))
            view = summaries.get((mode, corner, "view"))
            if not flat or not view:
                continue
            pins = [flat["tiles"][name]["pin"] - view["tiles"][name]["pin"] for name in tile_names
                    if flat["tiles"][name]["pin"] is not None and view["tiles"][name]["pin"] is not None]
            inside = [flat["tiles"][name]["mean"] - flat["tiles"][name]["pin"] for name in tile_names
                      if flat["tiles"][name]["mean"] is not None and flat["tiles"][name]["pin"] is not None]
            for model, summary in (("flat", flat), ("views", view)):
                reference = summary["reference"]
                rows.append([mode, corner, model,
                             reference[0] if reference else "none",
                             "/".join(shown(value, False) for value in reference[1:]) if reference else "n/a",
                             shown(summary["figures"]["clock_mean_top_ps"], False),
                             shown(summary["figures"]["clock_mean_rg_clk_ps"], False),
                             f"{min(pins):+.1f} to {max(pins):+.1f}" if model == "flat" and pins else "",
                             f"{min(inside):.1f} to {max(inside):.1f}" if model == "flat" and inside else ""])
    lines.append("Clock arrival (ps)")
    lines.append("")
    lines += table(rows, ["mode", "corner", "tiles", "port budgets count from", "mean/late/early", "top mean",
                          "rg_clk mean", "tile clk pins, flat - views", "tile tree"])
    lines.append("")
    lines += ["The port budgets count from the register nearest the mean arrival of all registers that the "
              "session sees:",
              "flat, those of the tiles too. tile tree: the tiles' mean register arrival less the arrival at "
              "their clk pin. rg_clk mean: every rg_clk register.", ""]

    # flat against views, class by class
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat = summaries.get((mode, corner, "netlist"))
            view = summaries.get((mode, corner, "view"))
            if not flat or not view:
                continue
            shift = (flat["reference"][2] - view["reference"][2], flat["reference"][3] - view["reference"][3]) \
                if flat["reference"] and view["reference"] else None
            for check in CHECKS:
                for name in TOP_CLASSES:
                    a, b = slack_of(flat, check, name), slack_of(view, check, name)
                    if a is None or b is None:
                        continue
                    reference = ""
                    if shift and name in PORTS:
                        late, early = shift
                        reference = f"reference late {late:+.1f}, early {early:+.1f}"
                    rows.append([mode, corner, check, name.replace("_", " "), shown(a), shown(b), shown(a - b),
                                 reference])
    lines.append("Flat against views, by class (ps)")
    lines.append("")
    lines += table(rows, ["mode", "corner", "check", "class", "flat", "views", "flat - views",
                          "port reference, flat - views"])
    lines.append("")

    # sessions
    rows = []
    for session in sessions:
        summary = summaries.get((session.mode, session.corner, session.model))
        figures = summary["figures"] if summary else {}
        rows.append([session.name, "n/a" if session.status is None else session.status,
                     f"{session.seconds:.0f}" if session.seconds is not None else "",
                     f"{session.peak_gb:.1f}" if session.peak_gb is not None else "",
                     f"{figures['load_s']:.0f}+{figures['analysis_s']:.0f}" if figures else "",
                     f"{figures['endpoints']:.0f}" if figures else "",
                     f"{figures['unannotated_loaded_drivers']:.0f}/{figures['unannotated_unloaded_drivers']:.0f}"
                     if figures else ""])
    lines.append("Sessions")
    lines.append("")
    lines += table(rows, ["session", "exit", "wall s", "peak GB", "load+analysis s", "endpoints",
                          "unannotated loaded/unloaded"])
    lines.append("")

    lines.append("Findings")
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    for finding in findings:
        lines.append(f"FAIL {finding}")
    verdict = "FAIL" if problems or findings else "PASS"
    lines.append(f"flat timing: {verdict} ({time.monotonic() - started:.0f} s)")

    report = args.out / "flat_timing.rpt"
    report.write_text("\n".join(lines) + "\n")
    for line in lines[lines.index("Findings") + 2:]:
        print(line)
    print(f"report: {relative(report)}")
    # a session that could not run fails whatever the list of open items says
    if problems:
        return 1
    return df.verdict("pv_engine.flat_timing", not findings, args.pending)


if __name__ == "__main__":
    sys.exit(main())
