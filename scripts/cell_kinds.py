#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_kinds.py   Placed cells of each level by kind
# ---------------------------------------------------------------------------
"""Usage: scripts/cell_kinds.py LEVEL=DEF... [--csv]"""

import argparse
import re
import sys
from collections import Counter

KINDS = [
    ("logic", "Logic from synthesis"),
    ("remap", "Logic remapped by timing repair"),
    ("flop", "Flops"),
    ("gate", "Clock gates"),
    ("tree", "Clock tree buffers"),
    ("hold", "Hold buffers"),
    ("port", "Port buffers"),
    ("repair", "Repair buffers and inverters"),
    ("tie", "Tie cells"),
]
PHYSICAL = [
    ("tap", "Taps and end caps"),
    ("macro", "Register files and partition"),
    ("fill", "Fill (left out of the totals)"),
]

FLOP_MASTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")

# Instance names that the layout stages give the cells they add
ADDED_NAMES = [
    ("tree", re.compile(r"^(clkbuf_|clkmacro_|clkload)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port", re.compile(r"^(input|output|port_buffer)\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew)\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
]


class DefError(Exception):
    pass


def components_of(path):
    """Yields name, master and source of each component of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    declared = None
    seen = 0
    statement = []
    with handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise DefError(f"{path}: unfinished component {statement[1]}")
                if seen != declared:
                    raise DefError(f"{path}: {seen} components read, {declared} declared")
                return
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise DefError(f"{path}: cannot read component line: {' '.join(statement)}")
            source = None
            if "SOURCE" in statement:
                source = statement[statement.index("SOURCE") + 1]
            seen += 1
            yield statement[1], statement[2], source
            statement = []
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    raise DefError(f"{path}: file ends inside COMPONENTS")


def kind_of(name, master, source):
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if "_ASAP7_" not in master:
        return "macro"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith("ICG"):
        return "gate"
    if FLOP_MASTERS.match(master):
        return "flop"
    for kind, pattern in ADDED_NAMES:
        if pattern.match(name):
            return kind
    # A cell that a repair added under a name not listed above would
    # otherwise pass as synthesized logic.
    if source == "TIMING":
        raise DefError(f"instance {name} ({master}) was added by the layout tool under an unknown name")
    return "logic"


def count(path):
    kinds = Counter()
    for name, master, source in components_of(path):
        try:
            kinds[kind_of(name, master, source)] += 1
        except DefError as error:
            raise DefError(f"{path}: {error}")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Placed cells of each level by kind")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--csv", action="store_true", help="comma-separated rather than a table")
    args = parser.parse_args()

    levels = []
    for item in args.levels:
        level, _, path = item.partition("=")
        if not path:
            parser.error(f"{item}: expected LEVEL=DEF")
        try:
            levels.append((level, count(path)))
        except DefError as error:
            print(f"FAIL  {error}")
            return 1

    rows = [(label, [kinds[kind] for _, kinds in levels]) for kind, label in KINDS]
    rows.append(("Standard cells without taps", [sum(kinds[kind] for kind, _ in KINDS) for _, kinds in levels]))
    rows += [(label, [kinds[kind] for _, kinds in levels]) for kind, label in PHYSICAL]

    if args.csv:
        print(",".join(["kind"] + [level for level, _ in levels]))
        for label, values in rows:
            print(",".join([label] + [str(value) for value in values]))
        return 0

    label_width = max(len(label) for label, _ in rows)
    widths = [max(len(level), 7) for level, _ in levels]
    rule = "  ".join(["=" * label_width] + ["=" * width for width in widths])
    print(rule)
    print("  ".join(["Kind".ljust(label_width)] + [level.rjust(width) for (level, _), width in zip(levels, widths)]))
    print(rule)
    for label, values in rows:
        print("  ".join([label.ljust(label_width)] + [f"{value:,}".rjust(width) for value, width in zip(values, widths)]))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
