#!/usr/bin/env python3
"""Content hashes of a level's results, with the dates in a GDS file's headers set to zero.

A GDS written before the merge left its dates out differs from a later one in those dates alone, so
the date-free hash is what shows that two builds drew the same layout. 'write' records the hashes of
some files, 'check' recomputes them and fails on any difference or missing file.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# record types whose data begins with two dates of six words each
DATED = {0x01, 0x05}


def gds_hash(path):
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length == 0:
            if any(data[position:]):
                raise ValueError("%s: a zero-length record at byte %d before the end" % (path, position))
            break
        if length < 4 or position + length > len(data):
            raise ValueError("%s: a record of %d bytes at byte %d" % (path, length, position))
        if kind in DATED:
            if length < 28:
                raise ValueError("%s: a dated record of %d bytes at byte %d" % (path, length, position))
            data[position + 4:position + 28] = bytes(24)
        position += length
    if position == 0:
        raise ValueError("%s: no records" % path)
    return hashlib.sha256(data).hexdigest()


def hashes(path):
    raw = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    content = gds_hash(path) if str(path).endswith(".gds") else raw
    return raw, content


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("record")
    write.add_argument("files", nargs="+")
    check = commands.add_parser("check")
    check.add_argument("record")
    args = parser.parse_args()

    if args.command == "write":
        lines = ["%s %s %s\n" % (*hashes(name), name) for name in args.files]
        Path(args.record).write_text("".join(lines))
        sys.stdout.write("".join(lines))
        return 0

    entries = [line.split() for line in Path(args.record).read_text().splitlines() if line.strip()]
    if not entries:
        print("%s: no entries" % args.record)
        return 1
    same = True
    for entry in entries:
        if len(entry) != 3:
            print("%s: unreadable line %r" % (args.record, " ".join(entry)))
            return 1
        recorded_raw, recorded_content, name = entry
        if not Path(name).exists():
            print("%-40s missing" % name)
            same = False
            continue
        raw, content = hashes(name)
        if content != recorded_content:
            verdict = "differs"
            same = False
        elif raw != recorded_raw:
            verdict = "same content, other dates"
        else:
            verdict = "same"
        print("%-40s %s" % (name, verdict))
    print("layout %s the record" % ("matches" if same else "does not match"))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
