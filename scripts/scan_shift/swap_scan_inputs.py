#!/usr/bin/env python3
"""Copy of a layout netlist with the scan inputs of two flops exchanged, to show that the shift check fails."""
import re
import sys


def chain_flops(description):
    chains = []
    for line in open(description):
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append([])
        elif fields and fields[0] == "flop":
            chains[-1].append(fields[1])
    return chains


def main():
    netlist_in, description, netlist_out = sys.argv[1:4]
    chains = chain_flops(description)

    # Flop 100 of chain 3 and flop 300 of chain 7, so both chains change length
    flops = [chains[3][100], chains[7][300]]
    text = open(netlist_in).read()
    spans = []
    for flop in flops:
        match = re.search(r"\\" + re.escape(flop) + r" \s*\((?:[^;]*?)\.SI\(([^)]*)\)", text)
        if not match:
            sys.exit(f"no scan input found for {flop}")
        spans.append(match.span(1))
        print(f"swap: {flop} SI={match.group(1)}")

    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first = text[first_start:first_end]
    second = text[second_start:second_end]
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    open(netlist_out, "w").write(text)


if __name__ == "__main__":
    main()
