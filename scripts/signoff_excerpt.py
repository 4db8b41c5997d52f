#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/: the check lines and verdict of its log, and selected items of report.json."""

import argparse
import json
import re
import sys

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the make call")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    parser.add_argument("--sign-off-only", action="store_true",
                        help="the log is that of a sign-off call alone: no own checks follow, and a check left out "
                             "by --only is named as not run")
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

    print(args.title)
    print("Written by scripts/signoff_excerpt.py from the log of the call and report.json; notes are left out.")
    print()
    print("\n".join(checks))
    print(verdicts[0])
    print()
    print("Selected items of report.json:")
    for check, names in SELECTED.items():
        if check not in report["checks"]:
            if args.sign_off_only:
                print(f"{check:<10} not run in this call")
                continue
            sys.exit(f"signoff_excerpt: report.json has no check {check}")
        for item in report["checks"][check]["items"]:
            name = item["name"]
            if names is None or name in names or (isinstance(names, tuple) and name.startswith(names)):
                print(f"{check:<10} {item['name']:<24} {item['status']:<5} {item['text'][:110]}")
    if not args.sign_off_only:
        print()
        print("Own checks of the same call:")
        print("\n".join(own))
    if handoff:
        print()
        print("Hand-off package of the same call (the FAIL lines come from the planted faults, each followed by its")
        print("fault target's verdict):")
        print("\n".join(handoff))


if __name__ == "__main__":
    main()
