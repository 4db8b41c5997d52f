#!/usr/bin/env python3
"""Write the design description of the patched copy: the block's own, with its RTL and testbench files taken
from the copy. Paths stay relative to the checkout, as sign-off reads them."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the block's design.json")
    parser.add_argument("copy", help="folder of the patched copy, relative to the checkout")
    arguments = parser.parse_args()

    with open(arguments.design) as file:
        design = json.load(file)

    def moved(path):
        if path.split("/")[0] not in ("rtl", "tb"):
            return path
        copied = os.path.join(arguments.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"eco_design: {copied} is missing from the copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
