#!/usr/bin/env python3
# ============================================================================
# derate_liberty.py   Register-file Liberty scaled by its extra derate
# ============================================================================
"""Write copies of macro Liberty files whose delay tables carry the part of
their derate that exceeds the cells' own.

The partition's timing view is written without derates, and the level above
derates the whole view by the cells' figure. A macro whose constraints give it
a larger derate must therefore enter the view with the ratio of the two
already in its delays."""

import argparse
import fnmatch
import pathlib
import re
import sys

DERATE = re.compile(
    r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay"
    r"(?:\s+\[get_lib_cells\s+([^\]]+)\])?\s*$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
DELAY_TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
NUMBER = re.compile(r"-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?")


def read_derates(sdc_files, edge):
    """Cell derate of the edge, and the patterns of lib cells that differ."""
    default = None
    special = []
    for sdc in sdc_files:
        for line in pathlib.Path(sdc).read_text().splitlines():
            match = DERATE.match(line)
            if not match or match.group(1) != edge:
                continue
            value = float(match.group(2))
            if match.group(3) is None:
                default = value
            else:
                special.append((match.group(3).strip(), value))
    if default is None:
        sys.exit(f"derate_liberty: no -{edge} -cell_delay derate in {sdc_files}")
    return default, special


def scale_values(text, factor):
    """Multiply every number inside the quoted rows of a values() list."""
    def scale_quoted(match):
        numbers = NUMBER.sub(lambda n: f"{float(n.group(0)) * factor:.6f}", match.group(1))
        return f'"{numbers}"'
    return re.sub(r'"([^"]*)"', scale_quoted, text)


def derate_library(source, target, default, special):
    lines = source.read_text().splitlines(keepends=True)
    cell = None
    factor = 1.0
    in_table = False
    in_values = False
    scaled = 0
    out = []
    for line in lines:
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            factor = 1.0
            for pattern, value in special:
                if fnmatch.fnmatchcase(cell, pattern.split("/")[-1]):
                    factor = value / default
        if DELAY_TABLE.match(line):
            in_table = True
        if in_table and re.search(r"\bvalues\s*\(", line):
            in_values = True
        if in_values:
            line = scale_values(line, factor)
            bare = re.sub(r'"[^"]*"', "", line)
            if ")" in bare.split("values", 1)[-1]:
                in_values = False
                in_table = False
                scaled += 1
        out.append(line)
    if cell is None:
        sys.exit(f"derate_liberty: no cell in {source}")
    target.write_text("".join(out))
    return cell, factor, scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--edge", choices=["early", "late"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    default, special = read_derates(args.sdc, args.edge)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        source = pathlib.Path(lib)
        cell, factor, scaled = derate_library(source, out / source.name, default, special)
        if scaled == 0:
            sys.exit(f"derate_liberty: no delay table in {source}")
        print(f"{cell}: {args.edge} delays x {factor:.6f} in {scaled} tables")


if __name__ == "__main__":
    main()
