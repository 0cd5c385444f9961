#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# region_utilization.py   Placed utilization of each floorplan region
# ---------------------------------------------------------------------------
"""Usage: scripts/region_utilization.py LEVEL PLACED.def [--settings FILE] [--lef EXTRA.lef]

A cell counts in the region that holds its centre, a macro by the part of
it that lies in each region. The last row is the whole core, L-shaped at the
top, with the partition counted as a macro.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402
from check_floorplan import START_UTILIZATION, UTILIZATION_ABOVE, UTILIZATION_BELOW, core_polygon, is_filler  # noqa: E402

LIMIT = START_UTILIZATION + UTILIZATION_ABOVE


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description="Placed utilization of each floorplan region.")
    parser.add_argument("level", choices=["shehnai_rob", "rob_upper"])
    parser.add_argument("placed_def")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending", help="list of known misses")
    arguments = parser.parse_args()

    try:
        settings_path = arguments.settings or f"flow/config_{arguments.level}.tcl"
        settings = layout.read_settings(settings_path, ["REGIONS", "CORE_OUTLINE", "CORE_MARGIN", "BLOCK_VIEWS"])
        if "REGIONS" not in settings or "CORE_OUTLINE" not in settings:
            raise layout.LayoutError(f"{settings_path} leaves REGIONS or CORE_OUTLINE unset")
        lefs = layout.kit_lefs() + arguments.lef
        for view in layout.tcl_list(settings.get("BLOCK_VIEWS", "")):
            lefs.append(f"{view}.lef")
        masters, _ = layout.read_lefs(lefs)
        design = layout.read_def(arguments.placed_def)
        core = core_polygon(settings)
        margin = [float(value) for value in layout.tcl_list(settings["CORE_MARGIN"])]
        regions = []
        for region in layout.tcl_structure(settings["REGIONS"], 1):
            name, boxes = layout.tcl_list(region)[:2]
            shifted = []
            for box in layout.tcl_list(boxes):
                x1, y1, x2, y2 = (float(value) for value in layout.tcl_list(box))
                shifted.append((x1 + margin[2], y1 + margin[0], x2 + margin[2], y2 + margin[0]))
            regions.append((name, shifted))
        if not regions:
            xs = [x for x, _ in core]
            ys = [y for _, y in core]
            regions = [("core", [(min(xs), min(ys), max(xs), max(ys))])]
        unknown = sorted({component.master for component in design.components.values()} - set(masters))
        if unknown:
            raise layout.LayoutError(f"no LEF for {', '.join(unknown[:5])}")
    except (layout.LayoutError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    used = {name: [0.0, 0.0, 0] for name, _ in regions}
    outside = [0.0, 0.0, 0]
    whole = [0.0, 0.0, 0]
    for component in design.components.values():
        master = masters[component.master]
        if is_filler(master):
            continue
        box = layout.placed_box(component, master)
        inside = layout.box_area_inside(box, core)
        whole[1 if master.is_block else 0] += inside
        whole[2] += 0 if master.is_block else 1
        if master.is_block:
            placed = 0.0
            for name, boxes in regions:
                share = sum(overlap(box, region_box) for region_box in boxes)
                used[name][1] += share
                placed += share
            outside[1] += master.width * master.height - placed
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        area = master.width * master.height
        for name, boxes in regions:
            if any(b[0] <= centre[0] < b[2] and b[1] <= centre[1] < b[3] for b in boxes):
                used[name][0] += area
                used[name][2] += 1
                break
        else:
            outside[0] += area
            outside[2] += 1

    print(f"Placed utilization of {design.name} by region, from {arguments.placed_def}:")
    print()
    print(f"{'Region':12} {'Area um2':>10} {'Cells':>8} {'Cell um2':>10} {'Macro um2':>10} {'Use %':>7}")
    failures = []
    for name, boxes in regions:
        area = sum(layout.box_area_inside(box, core) for box in boxes)
        cells, macros, count = used[name]
        share = 100 * (cells + macros) / area if area else float("inf")
        print(f"{name:12} {area:10.1f} {count:8d} {cells:10.1f} {macros:10.1f} {share:7.1f}")
        if share > LIMIT:
            failures.append(f"{name} at {share:.1f}%, above {LIMIT:.0f}%")
    print(f"{'(outside)':12} {'':>10} {outside[2]:8d} {outside[0]:10.1f} {outside[1]:10.1f}")
    core_area = layout.polygon_area(core)
    core_share = 100 * (whole[0] + whole[1]) / core_area
    if [name for name, _ in regions] != ["core"]:
        print(f"{'core':12} {core_area:10.1f} {whole[2]:8d} {whole[0]:10.1f} {whole[1]:10.1f} {core_share:7.1f}")
    print()
    low = START_UTILIZATION - UTILIZATION_BELOW
    if not low <= core_share <= LIMIT:
        failures.append(f"core at {core_share:.1f}%, allowed {low:.0f} to {LIMIT:.0f}%")
    if failures:
        key = f"utilization_{arguments.level}"
        try:
            with open(arguments.pending) as handle:
                listed = any(line.split()[:1] == [key] for line in handle)
        except OSError as error:
            print(f"FAIL  {error}")
            return 1
        if listed:
            print(f"OPEN  {', '.join(failures)}, listed under {key}")
            return 0
        print(f"FAIL  {', '.join(failures)}")
        return 1
    print(f"PASS  every region at or below {LIMIT:.0f}%, core within {low:.0f} to {LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
