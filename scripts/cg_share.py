#!/usr/bin/env python3
"""Share of flops behind clock gates, traced from each flop's clock pin back through buffers to a gate."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import design_files as df  # noqa: E402

LIMIT_PERCENT = 90.0


class ClockTracer:
    def __init__(self, flat, masters):
        self.masters = masters
        self.driver = {}
        self.pins = {}
        for path, cell, pins in flat.cells:
            master = masters.get(cell)
            if master is None:
                raise df.FormatError("no LEF for %s (%s)" % (path, cell))
            self.pins[path] = (master, pins)
            for pin, net in pins.items():
                if master.pins.get(pin) == "OUTPUT":
                    self.driver[net] = (path, pin)
        for port, direction in flat.ports.items():
            if direction == "input":
                self.driver[flat.find(port)] = ("PORT", port)

    def is_flop(self, master):
        outputs = master.signal_pins("OUTPUT")
        return master.is_standard and "CLK" in master.pins and "GCLK" not in master.pins and \
            any(pin in ("Q", "QN") for pin in outputs)

    def is_pass(self, master):
        return master.is_standard and "CLK" not in master.pins and \
            len(master.signal_pins("INPUT")) == 1 and len(master.signal_pins("OUTPUT")) == 1

    def source(self, path):
        """What the clock pin of a flop traces back to: ('gate', name), ('port', name) or ('other', text)."""
        master, pins = self.pins[path]
        net = pins.get("CLK")
        for _ in range(500):
            if net is None:
                return "other", "unconnected clock at %s" % path
            found = self.driver.get(net)
            if found is None:
                return "other", "undriven net %s" % net
            owner, pin = found
            if owner == "PORT":
                return "port", pin
            master, pins = self.pins[owner]
            if pin == "GCLK":
                return "gate", owner
            if not self.is_pass(master):
                return "other", "%s/%s (%s)" % (owner, pin, master.name)
            net = pins.get(master.signal_pins("INPUT")[0])
        return "other", "loop at %s" % path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    parser.add_argument("--list", type=int, default=10, help="ungated flops to print")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()
    try:
        masters = df.read_lef(args.lef)
        netlist = df.read_verilog([args.netlist])
        top = netlist.top(args.top).name
        flat = df.flatten(netlist, args.top)
        tracer = ClockTracer(flat, masters)
        flops = [path for path, cell, _ in flat.cells if tracer.is_flop(masters[cell])]
        if not flops:
            raise df.FormatError("%s has no flops" % args.netlist)
        ungated = []
        gates = set()
        for path in flops:
            kind, name = tracer.source(path)
            if kind == "gate":
                gates.add(name)
            else:
                ungated.append((path, kind, name))
    except (OSError, df.FormatError, ValueError) as error:
        print("error: %s" % error)
        return 2
    share = 100.0 * (len(flops) - len(ungated)) / len(flops)
    ok = share >= args.limit
    for path, kind, name in ungated[:args.list]:
        print("ungated  %s  (%s %s)" % (path, kind, name))
    print("%s  %s: %.1f%% of %d flops behind %d clock gates, limit %.0f%%"
          % ("ok  " if ok else "MISS", top, share, len(flops), len(gates), args.limit))
    return df.verdict("%s.cg_share" % top, ok, args.pending)


if __name__ == "__main__":
    sys.exit(main())
