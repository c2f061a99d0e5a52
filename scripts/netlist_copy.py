#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat gate-level netlist for a logic comparison: the named outputs become internal "
        "wires, and instances without pins (fill, taps) are left out.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    args = parser.parse_args()

    text = args.netlist.read_text()
    found = re.search(r"^module\s+(\S+)\s*\(([^;]*)\);", text, flags=re.M)
    if not found or len(re.findall(r"^module\s", text, flags=re.M)) != 1:
        sys.exit(f"{args.netlist}: expected exactly one module")
    name, ports = found[1], [port.strip() for port in found[2].split(",")]
    body = text[found.end():]

    for port in args.remove_output:
        if port not in ports:
            sys.exit(f"{args.netlist}: no port {port} in the module header")
        ports.remove(port)
        body, declared = re.subn(rf"^(\s*)output(\s+\[[^]]+\])?\s+{re.escape(port)};",
                                 lambda match: f"{match[1]}wire{match[2] or ''} {port};", body, flags=re.M)
        if declared != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")
    header = f"module {name} (" + ",\n    ".join(ports) + ");"

    body, dropped = re.subn(r"^\s*\S+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
    args.copy.write_text(text[:found.start()] + header + body)
    print(f"{args.copy}: {len(args.remove_output)} outputs made internal, {dropped} instances without pins left out")


if __name__ == "__main__":
    main()
