#!/usr/bin/env python3
# Copy of a flat netlist in which one output port of the top becomes an inner wire
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()
port = re.escape(args.port)

# Port list of the first module
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if args.port not in names:
    sys.exit(f"{args.port} is not a port of the top in {args.netlist}")
names.remove(args.port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

# Declaration
text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{args.port};", text,
                      count=1, flags=re.M)
if count != 1:
    sys.exit(f"no output declaration of {args.port} in {args.netlist}")

with open(args.output, "w") as file:
    file.write(text)
