#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, against the specification's limit."""

import argparse
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    with open(path) as layout:
        text = layout.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"check_vt: {path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = {"SL": 0, "L": 0, "R": 0}
    for master in masters(args.layout):
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_vt: no standard cells found in {args.layout}")

    share = 100.0 * counts["SL"] / total
    print(f"check_vt: {total} cells, SLVT {counts['SL']} ({share:.1f}%), LVT {counts['L']}, RVT {counts['R']}")
    if share > args.limit:
        print(f"check_vt: SLVT share {share:.1f}% is over the limit of {args.limit:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
