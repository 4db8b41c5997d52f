#!/usr/bin/env python3
"""Sign-off's power of each instance, summed by the layout step that added the cell and by sign-off's parts."""

import argparse
import re
import sys

FLOPS = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATES = re.compile(r"^ICG")


def read_steps(path):
    steps = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.match(r"^(\{[^}]*\}|\S+) (\{[^}]*\}|\S+) (\S+)$", line.rstrip("\n"))
            if not match:
                sys.exit(f"power_by_step: {path} line {number} is not 'NAME STEP STAGE': {line.strip()}")
            name = match.group(1).strip("{}").replace("\\", "")
            steps[name] = match.group(2).strip("{}")
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("steps", help="the .steps file of make cell-breakdown for the final stage")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run with the power check")
    arguments = parser.parse_args()

    steps = read_steps(arguments.steps)
    totals = {}
    missing = []
    with open(arguments.instances) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_by_step: unexpected header in {arguments.instances}: {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_by_step: {arguments.instances} line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            values = [float(value) * 1e3 for value in fields[2:]]
            step = steps.get(name)
            if step is None:
                missing.append(name)
                continue
            if step == "synthesis":
                if FLOPS.match(cell):
                    step = "synthesis, flops"
                elif CLOCK_GATES.match(cell):
                    step = "synthesis, clock gates"
                else:
                    step = "synthesis, logic"
            entry = totals.setdefault(step, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
    if missing:
        sys.exit(f"power_by_step: {len(missing)} instances have no step, the first {missing[:5]}")

    print("Power by the step that added each cell, in mW, from sign-off's power of each instance")
    print(f"{'step':26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    rows = sorted(totals.items(), key=lambda item: -item[1][4])
    for step, (count, internal, switching, leakage, total) in rows:
        print(f"{step:26s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:8.3f}")
    grand = sum(entry[4] for entry in totals.values())
    macros = totals.get("macros", [0, 0, 0, 0, 0.0])[4]
    print(f"{'all cells':26s} {sum(entry[0] for entry in totals.values()):7d} {'':9s} {'':9s} {'':8s} {grand:8.3f}")
    print(f"{'all but the macros':26s} {'':7s} {'':9s} {'':9s} {'':8s} {grand - macros:8.3f}")
    print("The macros' figure holds only what their Liberty views give; sign-off adds the estimates of power.macro_mw.")


if __name__ == "__main__":
    main()
