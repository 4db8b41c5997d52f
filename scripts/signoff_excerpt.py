#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/: the check lines and verdict of its log, and selected items of report.json."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

SELECTED = {
    "slack": ("setup/", "hold/"),
    "ir": None,
    "electrical": ["port_buffers"],
    "clocks": ["port_skew/func/SS/clk", "port_skew/func/FF/clk", "slew/func/TT"],
    "goals": None,
    "drc": None,
    "frozen": None,
}

HANDOFF_LINE = (r"^(netlist|abstract|mxiq_(ss|ff)|constraints|sdc (func|bist|shift)|handoff|FAIL |"
                r"timing model|picture|release):?")

ABSOLUTE_PATH = re.compile(r"(?<![\w.$/~-])/[\w.+-]+(/[\w.+-]+)*/?")


def path_roots(checkout, build_link):
    """Absolute folders of the run's machine, longest first, each with the name written in its place."""
    checkout = Path(checkout).absolute()
    roots = {str(checkout): "", str(checkout.resolve()): ""}

    # Sign-off writes resolved paths, so a build/ that is a link shows up under the folder it links to
    roots[str(Path(build_link).absolute() if build_link else (checkout / "build").resolve())] = "build"
    roots[str(checkout / "build")] = "build"

    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if os.environ.get(variable, "").startswith("/"):
            roots[str(Path(os.environ[variable]).absolute())] = f"${variable}"
    return sorted(roots.items(), key=lambda root: len(root[0]), reverse=True)


def relative_path(match, roots):
    path = match.group(0)
    for root, name in roots:
        if path == root or path.startswith(root + "/"):
            rest = path[len(root):].lstrip("/")
            return "/".join(part for part in (name, rest) if part) or "."
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the make call")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    parser.add_argument("--sign-off-only", action="store_true",
                        help="the log is that of a sign-off call alone: no own checks follow, and a check left out "
                             "by --only is named as not run")
    parser.add_argument("--checkout", default=Path(__file__).resolve().parents[1],
                        help="checkout of the call, to which the excerpt writes its paths relative")
    parser.add_argument("--build-link", help="folder that build/ of that checkout linked to, if the checkout is gone")
    args = parser.parse_args()

    lines = open(args.log).read().splitlines()
    checks = [line for line in lines if re.match(r"^(PASS|FAIL|N/A|OPEN)  ", line)]
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    own_end = next((i for i, line in enumerate(lines) if line.startswith("own checks:")), None)
    if args.sign_off_only:
        if own_end is not None:
            sys.exit("signoff_excerpt: --sign-off-only, but the log has own checks")
        own_end = len(lines) - 1
    elif own_end is None:
        sys.exit("signoff_excerpt: the log has no line 'own checks:'")
    own = [line for line in lines[:own_end + 1]
           if re.match(r"^(PASS|FAIL) [a-z-]+( |$)", line) or line.startswith("own checks:")]
    # A release call goes on to the hand-off package: its read-back lines, and those of its planted faults
    handoff = [line for line in lines[own_end + 1:] if re.match(HANDOFF_LINE, line)]
    if not checks or len(verdicts) != 1:
        sys.exit("signoff_excerpt: the log has no check lines or not exactly one verdict")
    report = json.load(open(args.report))
    roots = path_roots(args.checkout, args.build_link)

    def relative(text):
        return ABSOLUTE_PATH.sub(lambda match: relative_path(match, roots), text)

    excerpt = []
    write = excerpt.append
    write(args.title)
    write("Written by scripts/signoff_excerpt.py from the log of the call and report.json; notes are left out.")
    write("")
    excerpt += map(relative, checks)
    write(relative(verdicts[0]))
    write("")
    write("Selected items of report.json:")
    for check, names in SELECTED.items():
        if check not in report["checks"]:
            if args.sign_off_only:
                write(f"{check:<10} not run in this call")
                continue
            sys.exit(f"signoff_excerpt: report.json has no check {check}")
        for item in report["checks"][check]["items"]:
            name = item["name"]
            if names is None or name in names or (isinstance(names, tuple) and name.startswith(names)):
                write(f"{check:<10} {item['name']:<24} {item['status']:<5} {relative(item['text'])[:110]}")
    if not args.sign_off_only:
        write("")
        write("Own checks of the same call:")
        excerpt += map(relative, own)
    if handoff:
        write("")
        write("Hand-off package of the same call (the FAIL lines come from the planted faults, each followed by its")
        write("fault target's verdict):")
        excerpt += map(relative, handoff)

    left = [line for line in excerpt if ABSOLUTE_PATH.search(line)]
    if left:
        sys.exit(f"signoff_excerpt: a path outside the checkout, its build folder and the flow is left in: {left[0]}")
    print("\n".join(excerpt))


if __name__ == "__main__":
    main()
