#!/usr/bin/env python3
"""Cells that layout added, and hold buffers on the scan inputs, from make cell-breakdown: the hold buffers on scan
shift paths against their target, and the cells added in layout reported beside it, with no bar of their own."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="cell_breakdown.rpt of make cell-breakdown")
    parser.add_argument("--scan-hold", type=int, default=1000, help="most hold buffers on scan shift paths")
    args = parser.parse_args()

    with open(args.report) as report:
        text = report.read()
    added = re.search(r"^Of these, (\d+) cells \(([\d.]+) um2\) were added in layout\.", text, re.M)
    if not added:
        sys.exit(f"check_cells: {args.report} gives no count of the cells added in layout")
    scan = re.search(r"^scan shift\s+(\d+)\s+([\d.]+)\s", text, re.M)
    if not scan:
        sys.exit(f"check_cells: {args.report} has no row of hold buffers on scan shift paths")
    cells, area = int(added.group(1)), float(added.group(2))
    scan_buffers = int(scan.group(1))
    print(f"check_cells: {cells} cells ({area:.1f} um2) added in layout, reported (no target)")
    print(f"check_cells: {scan_buffers} hold buffers on scan shift paths, target at most {args.scan_hold}")
    failed = False
    if scan_buffers > args.scan_hold:
        print(f"check_cells: {scan_buffers - args.scan_hold} scan hold buffers over the target")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
