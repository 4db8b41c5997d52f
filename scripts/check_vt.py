#!/usr/bin/env python3
"""Threshold shares of a layout's cells, against the specification's SLVT limit, and the cells that must never be SLVT.

The check reads a DEF (or a flat Verilog netlist, which has no nets' use and so no clock-tree class) and reports the
SLVT, LVT and RVT shares of its standard cells, physical-only cells left out. It fails when the SLVT share is over
the limit, and on any SLVT cell that is a hold buffer, a clock-tree cell, a spare cell or a tie cell: hold buffers
by the names that the flow's hold repairs give (hold*, port_hold_*) or a hold delay master (HB*), clock-tree cells
by the tree builder's names (clkbuf_*, clkload*, clock_*) or by driving a net of use CLOCK, spare cells by their
names (spare_*), tie cells by their masters (TIEHI*, TIELO*).

With --plant, it writes a copy of the layout for a planted fault instead of checking: 'share' turns cells that
belong to none of those classes into their SLVT twins, from the first in the file, until the share is just over
--share; 'hold' turns the first hold buffer into its SLVT twin. Only masters that the SLVT LEF holds are used.
"""

import argparse
import math
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^(hold\d|hold_|port_hold_)")
HOLD_MASTER = re.compile(r"^HB\d")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_)")
SPARE_NAME = re.compile(r"^spare_")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
CLOCK_OUTPUTS = {"Y", "GCLK"}
COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)", re.M)


class LayoutError(Exception):
    pass


def components(text, path):
    """Instances and masters, in file order, with the span of the master's name in the text."""
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise LayoutError(f"{path} has no COMPONENTS section")
        offset = section.start(1)
        return [(m.group(2), m.group(4), (offset + m.start(4), offset + m.end(4)))
                for m in COMPONENT.finditer(section.group(1))]
    return [(m.group(2), m.group(1), (m.start(1), m.end(1)))
            for m in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\(", text, re.M)]


def clock_drivers(text, path):
    """Instances whose output drives a net of use CLOCK; None for a netlist, which has no use."""
    if not path.endswith(".def"):
        return None
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise LayoutError(f"{path} has no NETS section")
    drivers = set()
    for net in re.split(r";\s*$", section.group(1), flags=re.M):
        head = net.split("+ ROUTED")[0]
        if "+ USE CLOCK" not in head:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if pin in CLOCK_OUTPUTS and inst != "PIN":
                drivers.add(inst)
    return drivers


def protected_class(name, master, clock_set):
    base = CELL.match(master).group(1)
    if HOLD_NAME.match(name) or HOLD_MASTER.match(base):
        return "hold buffer"
    if CLOCK_NAME.match(name) or (clock_set is not None and name in clock_set):
        return "clock-tree cell"
    if SPARE_NAME.match(name):
        return "spare cell"
    if TIE_MASTER.match(base):
        return "tie cell"
    return None


def standard_cells(cells):
    for name, master, span in cells:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            yield name, master, span, match.group(2)


def check(args, text, cells, clock_set):
    counts = {"SL": 0, "L": 0, "R": 0}
    wrong = {}
    for name, master, _, tag in standard_cells(cells):
        counts[tag] += 1
        if tag == "SL":
            kind = protected_class(name, master, clock_set)
            if kind:
                wrong.setdefault(kind, []).append(f"{name} ({master})")
    total = sum(counts.values())
    if total == 0:
        raise LayoutError(f"no standard cells found in {args.layout}")

    def share(tag):
        return 100.0 * counts[tag] / total

    print(f"check_vt: {args.layout}")
    print(f"check_vt: {total} cells: SLVT {counts['SL']} ({share('SL'):.2f}%), LVT {counts['L']} ({share('L'):.2f}%), "
          f"RVT {counts['R']} ({share('R'):.2f}%)")
    if clock_set is None:
        print("check_vt: a netlist has no net use, so clock-tree cells are found by name only")
    failed = False
    if share("SL") > args.limit:
        print(f"check_vt: FAIL SLVT share {share('SL'):.2f}% is over the limit of {args.limit:g}%")
        failed = True
    for kind in ("hold buffer", "clock-tree cell", "spare cell", "tie cell"):
        found = wrong.get(kind, [])
        if found:
            print(f"check_vt: FAIL {len(found)} SLVT {kind}s, which must not be SLVT: {', '.join(found[:5])}"
                  + (" ..." if len(found) > 5 else ""))
            failed = True
    if failed:
        sys.exit(1)
    print(f"check_vt: PASS SLVT at or under {args.limit:g}%, and no SLVT hold buffer, clock-tree, spare or tie cell")


def plant(args, text, cells, clock_set):
    if not args.output or not args.sl_lef:
        raise LayoutError("--plant needs --output and --sl-lef")
    with open(args.sl_lef) as lef:
        slvt_masters = set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    if not slvt_masters:
        raise LayoutError(f"no MACRO in {args.sl_lef}")
    standard = list(standard_cells(cells))
    total = len(standard)
    have = sum(1 for *_, tag in standard if tag == "SL")
    swaps = []
    if args.plant == "share":
        need = math.floor(args.share * total / 100.0) + 1 - have
        for name, master, span, tag in standard:
            if len(swaps) >= need:
                break
            twin = CELL.match(master).group(1) + "_ASAP7_75t_SL"
            if tag != "SL" and twin in slvt_masters and not protected_class(name, master, clock_set):
                swaps.append((span, twin))
        if len(swaps) < need:
            raise LayoutError(f"only {len(swaps)} cells could be turned into SLVT, {need} needed")
    else:
        for name, master, span, tag in standard:
            twin = CELL.match(master).group(1) + "_ASAP7_75t_SL"
            if tag != "SL" and twin in slvt_masters and protected_class(name, master, clock_set) == "hold buffer":
                swaps.append((span, twin))
                print(f"check_vt: hold buffer {name} ({master}) turned into {twin}")
                break
        if not swaps:
            raise LayoutError("no hold buffer with an SLVT twin found")
    pieces = []
    last = 0
    for (start, end), twin in sorted(swaps):
        pieces += [text[last:start], twin]
        last = end
    pieces.append(text[last:])
    with open(args.output, "w") as out:
        out.write("".join(pieces))
    share = 100.0 * (have + len(swaps)) / total
    print(f"check_vt: {len(swaps)} cells turned into SLVT in {args.output}: SLVT {have + len(swaps)} of {total} "
          f"({share:.2f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", help="DEF or flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--plant", choices=["share", "hold"], help="write a faulty copy instead of checking")
    parser.add_argument("--share", type=float, default=28.1, help="SLVT share of the 'share' fault, in percent")
    parser.add_argument("--sl-lef", help="the SLVT cell LEF, for the masters that exist")
    parser.add_argument("--output", help="faulty copy to write")
    args = parser.parse_args()
    try:
        with open(args.layout) as layout:
            text = layout.read()
        cells = components(text, args.layout)
        clock_set = clock_drivers(text, args.layout)
        (plant if args.plant else check)(args, text, cells, clock_set)
    except (OSError, LayoutError) as error:
        print(f"check_vt: FAIL {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
