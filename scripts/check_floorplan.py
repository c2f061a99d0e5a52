#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of its level."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import design_files as df  # noqa: E402

UTILIZATION_TOLERANCE = 3.0     # percentage points either side of the target
EDGE_TOLERANCE_UM = 1.0
CENTRE_SHARE = 0.10             # a centre pin lies within this share of the edge length from its middle

LEVELS = {
    "pv_engine": {
        "utilization": 62.0,
        "top_layer": "M7",
        "tiles": ("pv_tile", "u_tile%d", 8, 10.0, 3, "fakeram_256x64"),
        "macro_sides": {"fakeram_256x64": "inward", "pv_tile": None},
        "macro_orients": {"pv_tile": {"N"}, "fakeram_256x64": {"N", "FN"}},
        "pins": [("lk_*", "north"), ("fs_*", "south"), ("rg_*", "south"), ("scan_*", "south"),
                 ("clk", "north"), ("rst_n", "north")],
        "centre": ["clk", "rst_n"],
        "chains": {
            "count": 144,
            "through": [(range(16 * t, 16 * t + 16), "u_tile%d" % t, 16 * t) for t in range(8)],
            "domains": [(range(128, 138), "clk"), (range(138, 144), "rg_clk")],
        },
    },
    "pv_tile": {
        "utilization": 68.0,
        "top_layer": "M5",
        "tiles": None,
        "macro_sides": {"fakeregfile_128x64": "inward"},
        "macro_orients": {},
        "pins": [("step_*", "north"), ("res_*", "north"), ("clk", "north"),
                 ("op_*", "south"), ("cfg_*", "south"), ("scan_*", "south"), ("rst_n", "south")],
        "centre": ["clk"],
        "chains": {"count": 16, "through": [], "domains": [(range(0, 16), "clk")]},
    },
}
MAX_CHAIN_FLOPS = 1050          # chains of about 1,000 flops, 5% over allowed


class Report:
    def __init__(self, verbose):
        self.verbose = verbose
        self.checks = 0
        self.misses = 0

    def check(self, ok, text):
        self.checks += 1
        if not ok or self.verbose:
            print("%s  %s" % ("ok  " if ok else "MISS", text))
        if not ok:
            self.misses += 1
        return ok


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise df.FormatError("layer %s is no metal" % name)
    return int(match.group(1))


def pin_side(design, pin):
    x0, y0, x1, y1 = design.die
    tolerance = EDGE_TOLERANCE_UM * design.units
    distances = {"west": abs(pin.x - x0), "east": abs(x1 - pin.x),
                 "south": abs(pin.y - y0), "north": abs(y1 - pin.y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def master_pin_side(master):
    """The edge of the unrotated master on which its signal pins lie."""
    xs, ys = [], []
    for pin in master.signal_pins():
        for x0, y0, x1, y1 in master.shapes.get(pin, []):
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    if not xs:
        raise df.FormatError("%s has no signal pin shapes" % master.name)
    cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
    distances = {"west": cx, "east": master.width - cx, "south": cy, "north": master.height - cy}
    return min(distances, key=distances.get)


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def keep_out_strips(box, width=0.1):
    x0, y0, x1, y1 = box
    return [(x0 - width, y0, x0, y1), (x0, y0 - width, x1, y0), (x1, y0, x1 + width, y1), (x0, y1, x1, y1 + width)]


def keep_out_box(design, component, box, blockages, core):
    """The macro grown on each side by the DEF's halo, or where it gives none by the depth of the
    placement blockage that covers the strip beside the macro."""
    depths = [design.um(v) for v in (component.halo or (0, 0, 0, 0))]
    for side, strip in enumerate(keep_out_strips(box)):
        if depths[side] > 0:
            continue
        # a macro a few nm inside the core edge has its strip partly outside, where no blockage reaches
        strip = df.clip(strip, core)
        reach = [(box[0] - b[0], box[1] - b[1], b[2] - box[2], b[3] - box[3])[side]
                 for b in blockages if covers(b, strip)]
        depths[side] = max(reach, default=0.0)
    return (box[0] - depths[0], box[1] - depths[1], box[2] + depths[2], box[3] + depths[3])


def standard_area(design, masters):
    area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise df.FormatError("no LEF for %s (%s)" % (component.name, component.master))
        if master.is_standard and master.kind != "CORE SPACER":
            area += master.width * master.height
    return area


def check_utilization(report, design, masters, target, eco=None):
    core = design.core_um()
    blockages = [tuple(design.um(v) for v in b) for b in design.placement_blockages]
    standard = 0.0
    macros = []
    keep_outs = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise df.FormatError("no LEF for %s (%s)" % (component.name, component.master))
        if component.status == "UNPLACED":
            report.check(False, "%s is not placed" % component.name)
            continue
        if master.is_block:
            box = tuple(design.um(v) for v in df.placed_box(component, master, design.units))
            macros.append(df.clip(box, core))
            keep_outs.append(df.clip(keep_out_box(design, component, box, blockages, core), core))
        elif master.is_standard and master.kind != "CORE SPACER":
            standard += master.width * master.height

    # Placement blockages other than keep-outs stay in the free area. Taking them off would let a
    # blocked band pass an empty floorplan.
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = df.rect_union_area(macros)
    keep_out_area = df.rect_union_area(keep_outs)
    free = core_area - keep_out_area
    other_blocked = df.rect_union_area(keep_outs + [df.clip(b, core) for b in blockages]) - keep_out_area
    print("area  core %.0f um2, macros %.0f um2, keep-outs %.0f um2, free %.0f um2 (other placement blockages "
          "%.0f um2 included), cells %.0f um2 (taps included, fill and decaps not)"
          % (core_area, macro_area, keep_out_area - macro_area, free, other_blocked, standard))
    if free <= 0:
        report.check(False, "no core area is left for standard cells")
        return
    # The target is a placement figure. An ECO on a routed layout is judged by the placement it started
    # from, with the cells that the ECO added on top of it.
    judged = standard
    if eco:
        placed, start = eco
        added = standard - standard_area(start, masters)
        judged = standard_area(placed, masters) + added
        print("eco   cells %.0f um2 at placement, %.1f um2 added by the ECO" % (judged - added, added))
        if added < 0:
            report.check(False, "the ECO takes %.1f um2 of cells off its start" % -added)
    percent = 100.0 * judged / free
    report.check(abs(percent - target) <= UTILIZATION_TOLERANCE,
                 "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core outside macros and keep-outs), "
                 "target %.0f%% +- %.0f" % (percent, judged, free, target, UTILIZATION_TOLERANCE))


def check_tiles(report, design, masters, rule):
    """Tiles in one row with plain channels between them, except the hub after tile `hub`, which is
    no plain channel: it must hold every macro of the hub's master."""
    if rule is None:
        return
    master_name, pattern, count, channel, hub, hub_master = rule
    boxes = []
    for t in range(count):
        component = design.components.get(pattern % t)
        if component is None or component.master != master_name:
            report.check(False, "%s (%s) is missing" % (pattern % t, master_name))
            return
        boxes.append(tuple(design.um(v) for v in df.placed_box(component, masters[master_name], design.units)))
    same_row = all(abs(b[1] - boxes[0][1]) < 1e-3 for b in boxes)
    report.check(same_row, "tiles stand in one row")
    for t in range(count - 1):
        gap = boxes[t + 1][0] - boxes[t][2]
        if t == hub:
            left, right = boxes[t][2], boxes[t + 1][0]
            inside = [c.name for c in design.components.values() if c.master == hub_master
                      and left <= design.um(df.placed_box(c, masters[hub_master], design.units)[0])
                      and design.um(df.placed_box(c, masters[hub_master], design.units)[2]) <= right]
            wanted = sum(1 for c in design.components.values() if c.master == hub_master)
            report.check(wanted > 0 and len(inside) == wanted,
                         "hub %s to %s is %.2f um wide and holds %d of %d %s"
                         % (pattern % t, pattern % (t + 1), gap, len(inside), wanted, hub_master))
            continue
        report.check(0.0 <= gap <= channel,
                     "channel %s to %s is %.2f um (0 to %.0f)" % (pattern % t, pattern % (t + 1), gap, channel))


def check_macros(report, design, masters, sides, orients):
    core = design.core_um()
    blockages = [tuple(design.um(v) for v in b) for b in design.placement_blockages]
    found = set()
    for component in sorted(design.components.values(), key=lambda c: c.name):
        master = masters[component.master]
        if not master.is_block:
            continue
        found.add(component.master)
        box = tuple(design.um(v) for v in df.placed_box(component, master, design.units))
        halo = [design.um(v) for v in (component.halo or (0, 0, 0, 0))]
        on_edge = [abs(box[0] - core[0]) < 0.5, abs(box[1] - core[1]) < 0.5,
                   abs(box[2] - core[2]) < 0.5, abs(box[3] - core[3]) < 0.5]
        covered = True
        for side, strip in enumerate(keep_out_strips(box)):
            if on_edge[side] or halo[side] > 0:
                continue
            if not any(covers(b, strip) for b in blockages):
                covered = False
        report.check(covered, "%s has a keep-out on every side away from the core edge" % component.name)
        if component.master in orients:
            report.check(component.orient in orients[component.master],
                         "%s is placed %s" % (component.name, component.orient))
        side = sides.get(component.master)
        if side == "inward":
            side = "east" if (box[0] + box[2]) / 2 < (core[0] + core[2]) / 2 else "west"
        if side:
            facing = df.turn_side(master_pin_side(master), component.orient)
            report.check(facing == side, "%s (%s) has its pins on its %s edge, wanted %s"
                         % (component.name, component.orient, facing, side))
    for name in sides:
        report.check(name in found, "%s macros are present" % name)


def check_pins(report, design, rules, centre):
    for name in sorted(design.pins):
        pin = design.pins[name]
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.status == "UNPLACED":
            report.check(False, "pin %s is not placed" % name)
            continue
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        side = pin_side(design, pin)
        if wanted is None:
            report.check(side != "inside", "pin %s lies on the %s edge" % (name, side))
        elif side != wanted:
            report.check(False, "pin %s lies on the %s edge, wanted %s" % (name, side, wanted))
    for pattern, side in rules:
        count = sum(1 for name in design.pins if fnmatch.fnmatchcase(name, pattern))
        matched = [design.pins[n] for n in design.pins if fnmatch.fnmatchcase(n, pattern)]
        report.check(count > 0 and all(pin_side(design, p) == side for p in matched),
                     "%d %s pins on the %s edge" % (count, pattern, side))
    x0, _, x1, _ = design.die
    middle = (x0 + x1) / 2
    for name in centre:
        pin = design.pins.get(name)
        if pin is None:
            report.check(False, "pin %s is missing" % name)
            continue
        offset = abs(pin.x - middle) / (x1 - x0)
        report.check(offset <= CENTRE_SHARE, "pin %s sits %.1f%% of the width from the centre" % (name, 100 * offset))


def check_layers(report, design, top_layer, flow_layers):
    limit = layer_number(top_layer)
    if flow_layers:
        low, high = flow_layers.split("-")
        report.check(1 <= layer_number(low) <= layer_number(high) <= limit,
                     "the flow routes signals on %s to %s, limit %s" % (low, high, top_layer))
    pin_layers = {layer for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") for layer in pin.layers}
    report.check(all(layer_number(layer) <= limit for layer in pin_layers),
                 "pins use %s" % ", ".join(sorted(pin_layers)))
    wired = set()
    for net, layers in design.net_layers.items():
        wired |= layers
    report.check(all(layer_number(layer) <= limit for layer in wired),
                 "signal wires use %s" % (", ".join(sorted(wired)) or "no layer yet"))


class Tracer:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.sinks = {}
        self.driver = {}
        for net, terminals in design.nets.items():
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin)
                    direction = port.direction if port else "INPUT"
                    if direction == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.sinks.setdefault(net, []).append((inst, pin))
                    continue
                master = self.master(inst)
                if master.pins.get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        component = self.design.components.get(inst)
        if component is None or component.master not in self.masters:
            raise df.FormatError("net terminal on unknown instance %s" % inst)
        return self.masters[component.master]

    def is_pass(self, inst):
        master = self.master(inst)
        return (master.is_standard and "CLK" not in master.pins
                and len(master.signal_pins("INPUT")) == 1 and len(master.signal_pins("OUTPUT")) == 1)

    def is_flop(self, inst):
        master = self.master(inst)
        return master.is_standard and "CLK" in master.pins and "SI" in master.pins

    def scan_targets(self, net, seen=None):
        """SI pins, scan ports and macro scan inputs reached from a net through buffers and inverters."""
        seen = set() if seen is None else seen
        found = []
        if net in seen:
            return found
        seen.add(net)
        for inst, pin in self.sinks.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append((inst, pin))
            elif self.is_flop(inst) and pin == "SI":
                found.append((inst, pin))
            elif self.master(inst).is_block and pin.startswith("scan_in"):
                found.append((inst, pin))
            elif self.is_pass(inst):
                output = self.master(inst).signal_pins("OUTPUT")[0]
                nxt = self.net_of.get((inst, output))
                if nxt:
                    found.extend(self.scan_targets(nxt, seen))
        return found

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(200):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = self.master(owner)
            if "GCLK" in master.pins and pin == "GCLK":
                net = self.net_of.get((owner, "CLK"))
            elif self.is_pass(owner):
                net = self.net_of.get((owner, master.signal_pins("INPUT")[0]))
            else:
                return None
        return None


def chain_index(name):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def check_chains(report, design, masters, rule):
    tracer = Tracer(design, masters)
    starts = sorted((chain_index(p), p) for p in design.pins if p.startswith("scan_in") and chain_index(p) is not None)
    report.check(len(starts) == rule["count"], "%d scan inputs, wanted %d" % (len(starts), rule["count"]))
    through = {}
    for indices, inst, base in rule["through"]:
        for index in indices:
            through[index] = (inst, index - base)
    chained = set()
    domains = {}
    for indices, clock in rule["domains"]:
        for index in indices:
            domains[index] = clock
    for index, port in starts:
        net = tracer.net_of.get(("PIN", port))
        flops = []
        clocks = set()
        end = None
        problem = None
        while net is not None and end is None and problem is None:
            targets = tracer.scan_targets(net)
            if len(targets) != 1:
                problem = "%d scan loads after %s" % (len(targets), flops[-1] if flops else port)
                break
            inst, pin = targets[0]
            if inst == "PIN":
                end = pin
            elif tracer.master(inst).is_block:
                wanted = through.get(index)
                if wanted is None or (inst, "scan_in[%d]" % wanted[1]) != (wanted[0], pin):
                    problem = "enters %s/%s" % (inst, pin)
                    break
                net = tracer.net_of.get((inst, "scan_out[%d]" % wanted[1]))
                flops.append(None)
            else:
                if inst in flops:
                    problem = "loops at %s" % inst
                    break
                flops.append(inst)
                clocks.add(tracer.clock_root(inst))
                master = tracer.master(inst)
                output = "QN" if "QN" in master.pins else "Q"
                net = tracer.net_of.get((inst, output))
        if problem is None and end is None:
            problem = "stops after %s" % (flops[-1] if flops else port)
        if problem is None and chain_index(end) != index:
            problem = "ends at %s" % end
        own = [f for f in flops if f is not None]
        chained.update(own)
        if index in through:
            ok = problem is None and own == [] and len(flops) == 1
            report.check(ok, "chain %d runs through %s%s" % (index, through[index][0], ": " + problem if problem else ""))
            continue
        clock = domains.get(index)
        ok = problem is None and 0 < len(own) <= MAX_CHAIN_FLOPS and clocks == {clock}
        report.check(ok, "chain %d: %d flops on %s%s" % (
            index, len(own), ", ".join(sorted(str(c) for c in clocks)) or "no clock",
            ": " + problem if problem else (", wanted %s" % clock if clocks != {clock} else "")))
    flops = [c.name for c in design.components.values() if masters[c.master].is_standard and tracer.is_flop(c.name)]
    unchained = len(set(flops) - chained)
    report.check(flops and not unchained, "every one of %d scan flops is on a chain (%d are not)" % (len(flops), unchained))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", help="signal layers given to the router, such as M2-M7")
    parser.add_argument("-v", "--verbose", action="store_true", help="print the checks that pass too")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--eco", nargs=2, metavar=("PLACED", "START"),
                        help="the DEF is an ECO on the routed START, whose placement was PLACED")
    args = parser.parse_args()
    rule = LEVELS[args.level]
    report = Report(args.verbose)
    try:
        masters = df.read_lef(args.lef)
        design = df.read_def(args.def_file, sites=df.read_sites(args.lef))
        if design.design != args.level:
            raise df.FormatError("the DEF holds %s, not %s" % (design.design, args.level))
        if not design.components or not design.rows:
            raise df.FormatError("the DEF has no placed components or no rows")
        eco = None
        if args.eco:
            eco = [df.read_def(path, sites=df.read_sites(args.lef)) for path in args.eco]
        check_utilization(report, design, masters, rule["utilization"], eco)
        check_tiles(report, design, masters, rule["tiles"])
        check_macros(report, design, masters, rule["macro_sides"], rule["macro_orients"])
        check_pins(report, design, rule["pins"], rule["centre"])
        check_layers(report, design, rule["top_layer"], args.layers)
        check_chains(report, design, masters, rule["chains"])
    except (OSError, df.FormatError, KeyError, ValueError, IndexError) as error:
        print("error: %s" % error)
        return 2
    print("%s: %d of %d checks missed" % (args.level, report.misses, report.checks))
    return df.verdict("%s.floorplan" % args.level, report.misses == 0, args.pending)


if __name__ == "__main__":
    sys.exit(main())
