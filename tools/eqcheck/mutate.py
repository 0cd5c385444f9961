#!/usr/bin/env python3
# ============================================================================
# mutate.py   Swap the function of one gate in a netlist
# ============================================================================
import argparse
import re
import sys

# Pairs of cells with the same pins and another function
SWAPS = {
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
    "AND3x1": "OR3x1",
    "OR3x1": "AND3x1",
    "NAND2x1": "NOR2x1",
    "NOR2x1": "NAND2x1",
    "XOR2xp5": "XNOR2xp5",
    "XNOR2xp5": "XOR2xp5",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--index", type=int, default=0)
    args = parser.parse_args()

    family, _, suffix = args.cell.partition("_")
    if family not in SWAPS:
        sys.exit(f"mutate: no swap for {family}")
    swapped = f"{SWAPS[family]}_{suffix}"

    with open(args.netlist) as handle:
        text = handle.read()

    instances = list(re.finditer(r"^(\s*)%s(\s+)(\S+)" % re.escape(args.cell), text, re.M))
    if args.index >= len(instances):
        sys.exit(f"mutate: {len(instances)} instances of {args.cell}, none at index {args.index}")
    match = instances[args.index]

    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + swapped + match.group(2) + match.group(3)
                     + text[match.end():])
    print(f"mutate: {match.group(3)} changed from {args.cell} to {swapped}")


if __name__ == "__main__":
    main()
