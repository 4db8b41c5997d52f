#!/usr/bin/env python3
# Verdict and check states of a sign-off report; exits 1 unless they are among those allowed
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--verdicts", default="PARTIAL,OPEN", help="verdicts that pass, with commas between them")
parser.add_argument("--checks", default="", help="checks that must have passed or stand open")
args = parser.parse_args()

try:
    with open(args.report) as file:
        report = json.load(file)
    verdict = report["verdict"]
    checks = report["checks"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL: no verdict in {args.report} ({error})")
    sys.exit(1)

# Checks and the items that did not pass
for name, check in checks.items():
    print(f"{check['status']:<5} {name}")
    for item in check["items"]:
        if item["status"] != "pass":
            pending = f" [open: {item['pending']}]" if "pending" in item else ""
            print(f"        {item['status']} {item['name']}: {item['text']}{pending}")

failures = []
if verdict not in args.verdicts.split(","):
    failures.append(f"verdict {verdict}")
for name in filter(None, args.checks.split(",")):
    status = checks.get(name, {}).get("status", "not run")
    if status not in ("pass", "open"):
        failures.append(f"{name} {status}")

print(f"verdict {verdict}" + (f"; FAIL: {', '.join(failures)}" if failures else ""))
sys.exit(1 if failures else 0)
