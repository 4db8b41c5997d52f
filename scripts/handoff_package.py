#!/usr/bin/env python3
"""Compare the timing figures of a written SDC with the project's, and write the hand-off manifest."""

import argparse
import hashlib
import math
import re
import subprocess
import textwrap
import sys
from pathlib import Path

MODES = ("func", "bist", "shift")
MODE_TITLES = {"func": "the functional mode", "bist": "the memory BIST mode", "shift": "scan shift and capture"}

VIEWS = {
    "mxiq.gds": "Layout, merged with the cells' and macros' GDS",
    "mxiq.lef": "Abstract: pins on M4 and M5, VDD and VSS on M9, every used layer obstructed",
    "mxiq.v": "Netlist without physical-only cells",
    "mxiq_physical.v": "Netlist of every placed cell, with supply connections",
    "mxiq.spef": "Parasitics of the routed layout, for every corner (see Parasitics)",
    "mxiq_ss.lib": "Timing model at SS (0.63 V, 100 C), functional mode",
    "mxiq_ff.lib": "Timing model at FF (0.77 V, 0 C), functional mode",
    "macro_power.txt": "Active power of the 18 macros, estimates",
    "mxiq_scan.txt": "Scan chains in shift order, with the shift clock and the test settings",
    "mxiq_bist.rst": "Memory BIST registers, sequence, groups and failure bits",
}
VIEWS.update({f"mxiq_{mode}.sdc": f"Constraints of {MODE_TITLES[mode]}" for mode in MODES})


def figures(path):
    """{key: (setup, hold)} from a figures file of the timing session; a slack is a float or the text INF."""
    found = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"handoff: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 3 and words[0] == "worst":
            key = "worst"
        elif len(words) == 4 and words[0] in ("port", "macro"):
            key = f"{words[0]} {words[1]}"
        else:
            sys.exit(f"handoff: {path}:{number}: unparsed line: {line}")
        found[key] = tuple(slack(word, path, number) for word in words[-2:])
    if "worst" not in found or not any(key.startswith("port ") for key in found):
        sys.exit(f"handoff: {path} has no worst slack or no ports")
    return found


def slack(word, path, number):
    if word == "INF":
        return math.inf
    try:
        return float(word)
    except ValueError:
        sys.exit(f"handoff: {path}:{number}: slack '{word}' is no number")


def difference(first, second):
    if first == second:
        return 0.0
    return abs(first - second)


def compare(args):
    project = figures(args.project)
    written = figures(args.written)
    label = f"sdc {args.mode} {args.corner}"
    failures = []
    for key in sorted(set(project) ^ set(written)):
        failures.append(f"{key} is timed in only one of the two sessions")

    largest = 0.0
    for key in sorted(set(project) & set(written), key=lambda key: (key != "worst", key)):
        for side, first, second in zip(("setup", "hold"), project[key], written[key]):
            gap = difference(first, second)
            largest = max(largest, gap)
            if args.limit is not None and gap > args.limit:
                failures.append(f"{key} {side} {second:.3f} ps read back against {first:.3f} ps")

    setup, hold = project["worst"]
    read_setup, read_hold = written["worst"]
    ports = sum(key.startswith("port ") for key in project)
    macros = sum(key.startswith("macro ") for key in project)
    print(f"{label}: worst setup {read_setup:.3f} ps read back against {setup:.3f}, worst hold {read_hold:.3f} against "
          f"{hold:.3f}; largest difference over {ports} ports and {macros} macros {largest:.3f} ps")
    if args.limit is None:
        return 0
    for line in failures[:20]:
        print(f"FAIL {label}: {line}")
    if failures:
        print(f"FAIL {label}: {len(failures)} differences over {args.limit} ps")
        return 1
    print(f"{label}: PASS, within {args.limit} ps")
    return 0


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def checkout_path(path):
    """A path of the checkout, written relative to it."""
    checkout = Path(git("rev-parse", "--show-toplevel"))
    path = Path(path).absolute()

    # build/ may be a link, and the path may name the folder it links to
    for root, name in ((checkout / "build", "build"), ((checkout / "build").resolve(), "build"),
                       (checkout, ""), (checkout.resolve(), "")):
        if path.is_relative_to(root):
            return str(Path(name, path.relative_to(root)))
    sys.exit(f"handoff: {path} lies outside the checkout, and the manifest names paths relative to it")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def layout_facts(log):
    text = Path(log).read_text()
    masters = re.search(r"^physical-only masters: (.*)$", text, re.M)
    cells = re.search(r"^netlist: (\d+) cells, (\d+) physical-only cells left out$", text, re.M)
    placed = re.search(r"^physical netlist: (\d+) cells$", text, re.M)
    if not (masters and cells and placed):
        sys.exit(f"handoff: {log} lacks the cell counts of the netlists")
    return masters.group(1).split(), int(cells.group(1)), int(cells.group(2)), int(placed.group(1))


def sdc_table(logs, corner):
    lines = [f"{'Mode':<7}{'Setup':>10}{'read back':>11}{'Hold':>10}{'read back':>11}  Largest difference"]
    for mode in MODES:
        project = figures(Path(logs) / f"sdc_{mode}_{corner}_project.txt")
        written = figures(Path(logs) / f"sdc_{mode}_{corner}_written.txt")
        gaps = [(difference(first, second), key) for key in project if key in written
                for first, second in zip(project[key], written[key])]
        largest, where = max(gaps)
        setup, hold = project["worst"]
        read_setup, read_hold = written["worst"]
        place = f" ({where})" if largest > 0 else ""
        lines.append(f"{mode:<7}{setup:>10.3f}{read_setup:>11.3f}{hold:>10.3f}{read_hold:>11.3f}  {largest:.3f}{place}")
    return lines


def manifest(args):
    folder = Path(args.dir)
    present = sorted(path.name for path in folder.iterdir() if path.name != "manifest.txt")
    missing = sorted(set(VIEWS) - set(present))
    extra = sorted(set(present) - set(VIEWS))
    if missing or extra:
        sys.exit(f"handoff: {folder} lacks {missing} or holds files that are no view {extra}")
    for name in present:
        if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
            sys.exit(f"handoff: {folder / name} is empty or no file")

    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += " dirty"
    physical, cells, removed, placed = layout_facts(Path(args.logs) / "layout.log")

    lines = [
        "Hand-off package of mxiq",
        "",
        f"Run      {args.run}",
        f"Commit   {commit}",
        f"Layout   {checkout_path(args.source)}",
        "",
        "Written by make handoff from the routed database of that layout. Sizes are in bytes.",
        "",
        f"{'File':<18}{'Size':>11}  {'SHA-256':<64}  Contents",
    ]
    for name in present:
        path = folder / name
        lines.append(f"{name:<18}{path.stat().st_size:>11}  {digest(path)}  {VIEWS[name]}")

    lines += [
        "",
        "Netlists",
        "",
        *textwrap.wrap(
            f"mxiq.v holds {cells} cells. The {removed} physical-only cells are left out, which are those without a "
            f"signal pin: {', '.join(physical)}. Tie cells drive logic and are kept. mxiq_physical.v holds all "
            f"{placed} placed cells with their VDD and VSS connections.", 116),
        "",
        "Parasitics",
        "",
        "The kit has one extraction rule set, with a single model and no minimum or maximum RC. Sign-off extracts its SS,",
        "TT and FF corners from that one set, so they are alike, and mxiq.spef, the flow's own extraction of the routed",
        "layout with the same rules, stands for all three. No RC variation between corners is modelled.",
        "",
        "Timing models",
        "",
        "mxiq_ss.lib and mxiq_ff.lib were each written in a session with only that corner's libraries loaded, from the",
        "functional constraints with propagated clocks, clk and pclk asynchronous, and no driving cell, load, uncertainty",
        "or derate. The integrating level applies its own. The macros have a typical view only (0.7 V, 25 C), which both",
        "models use, so their macro paths are estimates.",
        "",
        "Constraints",
        "",
        "Each mode's SDC was written by the timer with the project's constraints of that mode applied to this layout and",
        "mxiq.spef at SS, so every value is resolved. The port budgets count from the clock pin of one register, the one",
        "nearest the mean clock arrival at SS, given as -reference_pin. The files source nothing. Read back alone on the",
        "routed layout with mxiq.spef at SS, each must time the block as the project's constraints do, within 1 ps at the",
        "worst setup and hold, at every port and at every macro's inputs. Slacks in ps at SS:",
        "",
        *sdc_table(args.logs, "ss"),
        "",
        "At FF the project's constraints choose the reference register afresh, another one being nearest the mean",
        "there, so the same files differ at FF. This is measured, not held to a limit. The largest differences fall on",
        "ports whose registers share most of their clock path with the SS reference register, so that the derates on",
        "that path cancel with these files and not with the project's constraints. Slacks in ps at FF:",
        "",
        *sdc_table(args.logs, "ff"),
        "",
        "Macro power",
        "",
        "macro_power.txt gives the specification's estimates of the macros' active power, not a measurement.",
    ]
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {folder / 'manifest.txt'}, {len(present)} files, run {args.run}, commit {commit}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="figures of a written SDC against the project's constraints")
    check.add_argument("project", help="figures from the project's constraints")
    check.add_argument("written", help="figures from the written SDC read alone")
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--limit", type=float, help="largest difference in ps; without it the figures are only shown")

    write = commands.add_parser("manifest", help="the manifest of a hand-off folder")
    write.add_argument("--dir", required=True, help="hand-off folder")
    write.add_argument("--logs", required=True, help="folder of the hand-off logs and figures")
    write.add_argument("--run", required=True)
    write.add_argument("--source", required=True, help="routed database the views come from")

    args = parser.parse_args()
    return compare(args) if args.command == "compare" else manifest(args)


if __name__ == "__main__":
    sys.exit(main())
