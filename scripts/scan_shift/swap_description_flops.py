#!/usr/bin/env python3
"""Copy of a scan description with two neighbouring flops of one chain listed in each other's place."""
import sys


def main():
    description_in, description_out = sys.argv[1:3]
    lines = open(description_in).read().splitlines(keepends=True)

    # Flops 500 and 501 of chain 5: the chain keeps its length and its inversion, so only the order is wrong
    chain = None
    position = 0
    swapped = None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "chain":
            chain = int(fields[1])
            position = 0
        elif fields and fields[0] == "flop":
            if chain == 5 and position == 500:
                swapped = index
            position += 1
    if swapped is None:
        sys.exit("chain 5 has no flop 500")
    lines[swapped], lines[swapped + 1] = lines[swapped + 1], lines[swapped]
    print(f"swap: {lines[swapped + 1].split()[1]} and {lines[swapped].split()[1]} of chain 5")
    open(description_out, "w").writelines(lines)


if __name__ == "__main__":
    main()
