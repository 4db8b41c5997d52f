#!/usr/bin/env python3
"""Compare two hand-off manifests file by file, by SHA-256: which views of a package equal an earlier release's."""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})\s")


def files(path):
    found = {}
    with open(path) as file:
        for line in file:
            match = ROW.match(line)
            if match:
                found[match.group(1)] = (int(match.group(2)), match.group(3))
    if not found:
        sys.exit(f"manifest_compare: {path} lists no file with its size and SHA-256")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier", help="manifest of the earlier release")
    parser.add_argument("later", help="manifest of the new package")
    parser.add_argument("--output", help="also write the table here")
    arguments = parser.parse_args()

    earlier = files(arguments.earlier)
    later = files(arguments.later)
    lines = [f"Views of {arguments.later} against {arguments.earlier}, by SHA-256", "",
             f"{'File':<22} {'Earlier size':>13} {'New size':>11}  Same"]
    for name in sorted(set(earlier) | set(later)):
        if name not in earlier or name not in later:
            verdict = "new" if name not in earlier else "missing"
        else:
            verdict = "equal" if earlier[name][1] == later[name][1] else "differs"
        before = str(earlier[name][0]) if name in earlier else "-"
        after = str(later[name][0]) if name in later else "-"
        lines.append(f"{name:<22} {before:>13} {after:>11}  {verdict}")
    equal = sum(1 for line in lines[3:] if line.endswith("equal"))
    lines += ["", f"{equal} of {len(later)} views equal those of the earlier release"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write(text)
    if any(line.endswith("missing") for line in lines):
        sys.exit("manifest_compare: the new package lacks a view of the earlier one")


if __name__ == "__main__":
    main()
