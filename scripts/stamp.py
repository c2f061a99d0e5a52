#!/usr/bin/env python3
"""Content stamp for make: rewrite STAMP only when the inputs' content or the given settings change.

A stage depends on its stamp, so it is redone when an input changes, not when an input is only touched.
"""
import argparse
import hashlib
import pathlib
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def tcl_settings(path):
    """The values of the top-level 'set NAME VALUE' commands of a Tcl file, braced values whole."""
    settings = {}
    text = pathlib.Path(path).read_text()
    position = 0
    for match in re.finditer(r"^set (\w+) ", text, re.MULTILINE):
        if match.start() < position:
            continue
        start = match.end()
        depth = 0
        end = start
        while end < len(text):
            char = text[end]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "\n" and depth == 0:
                break
            end += 1
        settings[match.group(1)] = " ".join(text[start:end].split())
        position = end
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that counts as an input")
    parser.add_argument("--settings", action="append", default=[], metavar="FILE:NAME,NAME",
                        help="settings of a Tcl file that count as inputs, where the whole file would be too many")
    args = parser.parse_args()

    lines = []
    for name in args.inputs:
        if not pathlib.Path(name).is_file():
            print(f"stamp: input {name} is missing", file=sys.stderr)
            return 1
        lines.append(f"{digest(name)}  {name}")
    lines += [f"value  {value}" for value in args.value]
    for spec in args.settings:
        path, _, names = spec.partition(":")
        if not pathlib.Path(path).is_file():
            print(f"stamp: settings file {path} is missing", file=sys.stderr)
            return 1
        settings = tcl_settings(path)
        for name in names.split(","):
            if name not in settings:
                print(f"stamp: {path} sets no {name}", file=sys.stderr)
                return 1
            lines.append(f"setting  {name} {settings[name]}")
    text = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    partial = stamp.with_name(stamp.name + ".partial")
    partial.write_text(text)
    partial.replace(stamp)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
