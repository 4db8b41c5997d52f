#!/usr/bin/env python3
"""Checksums of a routed build against those of a release: 'write' records them, 'check' compares a rebuild."""

import argparse
import hashlib
import os
import sys

# Files of a flow build that a rebuild must give byte for byte. The GDS is left out, because the merge writes
# the date into its header.
FILES = [
    "synth/mxiq.v",
    "results/asap7/mxiq/base/3_place.def",
    "results/asap7/mxiq/base/6_1_fill.odb",
    "results/asap7/mxiq/base/6_1_fill.sdc",
    "results/asap7/mxiq/base/6_final.odb",
    "results/asap7/mxiq/base/6_final.def",
    "results/asap7/mxiq/base/6_final.v",
    "results/asap7/mxiq/base/6_final.spef",
    "bumps.toml",
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read(path):
    recorded = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"base_checksums: {path} line {number} is not 'SHA-256 FILE': {line}")
            recorded[fields[1]] = fields[0]
    return recorded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("checksums")
    parser.add_argument("build")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    if arguments.action == "write":
        with open(arguments.checksums, "w") as file:
            file.write(f"# {arguments.title}\n" if arguments.title else "")
            file.write("# Written by scripts/base_checksums.py write; make base-check compares a rebuild with it.\n")
            for name in FILES:
                file.write(f"{digest(os.path.join(arguments.build, name))}  {name}\n")
        return

    recorded = read(arguments.checksums)
    if sorted(recorded) != sorted(FILES):
        sys.exit(f"base_checksums: {arguments.checksums} does not list exactly the files {', '.join(FILES)}")
    failed = 0
    for name in FILES:
        path = os.path.join(arguments.build, name)
        if not os.path.isfile(path):
            print(f"MISSING {name}")
            failed += 1
            continue
        actual = digest(path)
        if actual == recorded[name]:
            print(f"equal   {name}  {actual[:16]}")
        else:
            print(f"DIFFERS {name}  {actual[:16]} against {recorded[name][:16]}")
            failed += 1
    if failed:
        sys.exit(f"base-check: {failed} of {len(FILES)} files differ from {arguments.checksums}")
    print(f"base-check: {len(FILES)} of {len(FILES)} files equal to {arguments.checksums}")


if __name__ == "__main__":
    main()
