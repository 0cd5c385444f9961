#!/usr/bin/env python3
# ============================================================================
# lef_outline.py   Abstract LEF clipped to a rectilinear die
# ============================================================================
"""Usage: flow/lef_outline.py --def LAYOUT.def --lef IN.lef --out OUT.lef

The kit's technology LEF has no OVERLAP layer, so a die that is not a
rectangle is told by its obstructions alone. Each is cut to the die, and the
parts of the box outside it stay free for the level above."""

import argparse
import re
import sys


def die_polygon(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                sys.exit(f"lef_outline: no DIEAREA in {path}")
        else:
            sys.exit(f"lef_outline: no DIEAREA in {path}")
    if units is None:
        sys.exit(f"lef_outline: no UNITS in {path}")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return [(x / units, y / units) for x, y in points]


def slabs(polygon):
    """Horizontal bands of the polygon, each with the x intervals inside it."""
    heights = sorted({y for _, y in polygon})
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    bands = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        if len(crossings) % 2:
            sys.exit("lef_outline: die outline is not a closed rectilinear polygon")
        bands.append((low, high, list(zip(crossings[0::2], crossings[1::2]))))
    return bands


def clip(rect, bands):
    x0, y0, x1, y1 = rect
    pieces = []
    for low, high, intervals in bands:
        bottom, top = max(y0, low), min(y1, high)
        if bottom >= top:
            continue
        for left, right in intervals:
            a, b = max(x0, left), min(x1, right)
            if a < b:
                pieces.append((a, bottom, b, top))
    return pieces


def inside(rect, bands):
    x0, y0, x1, y1 = rect
    area = sum((c - a) * (d - b) for a, b, c, d in clip(rect, bands))
    return abs(area - (x1 - x0) * (y1 - y0)) < 1e-9


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    polygon = die_polygon(args.layout)
    bands = slabs(polygon)
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = (min(xs), min(ys), max(xs), max(ys))
    rectangle = len(polygon) == 4
    # Parts of the box outside the die, band by band
    outside = []
    if not rectangle:
        for low, high, intervals in bands:
            edges = [box[0]] + [x for pair in intervals for x in pair] + [box[2]]
            for left, right in zip(edges[0::2], edges[1::2]):
                if left < right:
                    outside.append((left, low, right, high))

    lines = open(args.lef).read().splitlines()
    out = []
    section = None
    pins_off_die = []
    obstructions = 0
    for line in lines:
        stripped = line.strip()
        if re.match(r"^PIN \S+$", stripped):
            section = "pin"
        elif stripped == "OBS":
            section = "obs"
        elif stripped.startswith("END") and section == "obs" and stripped == "END":
            section = None
        rect = re.match(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if rect and section == "pin" and not inside(tuple(map(float, rect.groups()[1:])), bands):
            pins_off_die.append(stripped)
        if rect and section == "obs" and not rectangle:
            indent = rect.group(1)
            for piece in clip(tuple(map(float, rect.groups()[1:])), bands):
                out.append(f"{indent}RECT  {' '.join(number(value) for value in piece)} ;")
                obstructions += 1
            continue
        out.append(line)
        if re.match(r"^\s*SIZE\s", line) and not rectangle:
            corners = " ".join(f"( {number(x)} {number(y)} )" for x, y in polygon)
            out.append(f"  # Die outline {corners}")
            out.append("  # Outside the die and free of obstructions (the technology LEF has no OVERLAP layer)")
            for piece in outside:
                out.append(f"  #   {' '.join(number(value) for value in piece)}")
    if pins_off_die:
        sys.exit(f"lef_outline: {len(pins_off_die)} pin shapes off the die, such as {pins_off_die[0]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    shape = "rectangle" if rectangle else f"{len(polygon)}-corner outline, {obstructions} obstruction rectangles"
    print(f"lef_outline: {args.out}: {shape}")


if __name__ == "__main__":
    main()
