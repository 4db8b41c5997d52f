#!/usr/bin/env python3
# Copy of a flat netlist in which the buffer or inverter that drives one output port is turned into its complement
import argparse
import re
import sys

COMPLEMENTS = {f"BUFx{drive}": f"INVx{drive}" for drive in (2, 3, 4, 5, 8)}
COMPLEMENTS.update({inverter: buffer for buffer, inverter in COMPLEMENTS.items()})

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()

# Instance whose Y output is the port's own net
pattern = re.compile(r"^(\s*)(BUF|INV)(x\d+)(_ASAP7_75t_[LRS]+L?)(\s+\S+\s*\([^;]*?\.Y\(\s*" + re.escape(args.port) + r"\s*\))",
                     re.M | re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"no buffer or inverter drives {args.port} in {args.netlist}")
cell = match.group(2) + match.group(3)
if cell not in COMPLEMENTS:
    sys.exit(f"{cell} drives {args.port}, and it has no complement of the same drive")
text = text[:match.start(2)] + COMPLEMENTS[cell] + text[match.end(3):]
print(f"{args.port}: {cell}{match.group(4)} turned into {COMPLEMENTS[cell]}{match.group(4)}")

with open(args.output, "w") as file:
    file.write(text)
