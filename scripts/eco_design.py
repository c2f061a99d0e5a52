#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own sources and vectors.

The sign-off command reads every path of a design description from the project's root, so the copy's
files, bench files and data folders get the copy's folder in front, and each bench run is told where
its vectors are.
"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json inside the copy, rewritten in place")
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
    args = parser.parse_args()

    path = Path(args.design)
    design = json.loads(path.read_text())
    prefix = args.prefix.rstrip("/") + "/"
    bench = design.get("bench")
    if not design.get("files") or not bench or not bench.get("plusargs"):
        print("eco_design: %s has no files, bench or runs" % path)
        return 1

    missing = [name for name in design["files"] + bench["files"] if not (path.parent / name).is_file()]
    if missing:
        print("eco_design: files missing from the copy: " + " ".join(missing))
        return 1

    design["files"] = [prefix + name for name in design["files"]]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench.get("data", [])]
    cases = prefix + "tests/cases/"
    bench["plusargs"] = [run + " +cases=" + cases for run in bench["plusargs"]]
    if design.get("model"):
        design["model"] = prefix + design["model"]

    path.write_text(json.dumps(design, indent=2) + "\n")
    print("eco_design: %d sources and %d runs under %s" % (len(design["files"]), len(bench["plusargs"]), prefix))
    return 0


if __name__ == "__main__":
    sys.exit(main())
