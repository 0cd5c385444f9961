#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline.py   L outline at the starting utilization
# ---------------------------------------------------------------------------
"""Usage: scripts/outline.py TOP.v PARTITION.v [--settings FILE] [--lef EXTRA.lef]

TOP.v and PARTITION.v are netlists (or DEF files) of the two levels; the
partition's instance in the top is counted from PARTITION.v.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402
from check_floorplan import ASPECT_RATIO, ASPECT_TOLERANCE, NOTCH_SHARE, START_UTILIZATION, core_polygon  # noqa: E402

# Core edges step by 32 sites (1.728 um) across and 32 rows (8.64 um) up,
# where the M4 to M7 tracks line up as well. The notch's corner is the
# grid point nearest the middle of the core box.
STEP_X = 1.728
STEP_Y = 8.64


def measured_area(path, masters, partition):
    """Cell and macro area of one level, in um2."""
    cells = 0.0
    macros = 0.0
    if path.endswith(".def"):
        instances = [component.master for component in layout.read_def(path).components.values()]
    else:
        modules = layout.read_netlist(path)
        instances = [instance.master for module in modules.values()
                     for instance in module.instances.values() if instance.master not in modules]
    for name in instances:
        if name == partition:
            continue
        master = masters.get(name)
        if master is None:
            raise layout.LayoutError(f"{path}: no LEF for {name}")
        if master.kind.startswith(("CORE SPACER", "CORE WELLTAP")) or name.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        area = master.width * master.height
        if master.is_block:
            macros += area
        else:
            cells += area
    return cells, macros


def l_cores(margin):
    """Every L core on the grid whose die keeps to the aspect ratio."""
    north, south, west, east = margin
    for height_steps in range(4, 80):
        height = height_steps * STEP_Y
        for width_steps in range(4, 800):
            width = width_steps * STEP_X
            ratio = (width + west + east) / (height + north + south)
            if ratio < ASPECT_RATIO - ASPECT_TOLERANCE:
                continue
            if ratio > ASPECT_RATIO + ASPECT_TOLERANCE:
                break
            notch_x = math.floor(width_steps / 2 + 0.5) * STEP_X
            notch_y = math.floor(height_steps / 2 + 0.5) * STEP_Y
            notch = (width - notch_x) * (height - notch_y)
            if not NOTCH_SHARE[0] <= notch / (width * height) <= NOTCH_SHARE[1]:
                continue
            yield {"width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y,
                   "area": width * height - notch, "ratio": ratio, "notch_share": notch / (width * height)}


def main():
    parser = argparse.ArgumentParser(description="L outline at the starting utilization.")
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("--settings", default="flow/config_shehnai_rob.tcl")
    parser.add_argument("--partition-name", default="rob_upper")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        masters, _ = layout.read_lefs(layout.kit_lefs() + arguments.lef)
        top_cells, top_macros = measured_area(arguments.top, masters, arguments.partition_name)
        part_cells, part_macros = measured_area(arguments.partition, masters, arguments.partition_name)
        settings = layout.read_settings(arguments.settings, ["CORE_OUTLINE", "CORE_MARGIN"])
        if "CORE_OUTLINE" not in settings or "CORE_MARGIN" not in settings:
            raise layout.LayoutError(f"{arguments.settings} leaves CORE_OUTLINE or CORE_MARGIN unset")
        margin = [float(value) for value in layout.tcl_list(settings["CORE_MARGIN"])]
        current = core_polygon(settings)
    except (layout.LayoutError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    total = top_cells + top_macros + part_cells + part_macros
    if total <= 0:
        print("FAIL  no cell or macro area was read")
        return 1
    wanted = total / (START_UTILIZATION / 100)
    cores = sorted(l_cores(margin), key=lambda core: (abs(100 * total / core["area"] - START_UTILIZATION),
                                                    abs(core["ratio"] - ASPECT_RATIO)))
    if not cores:
        print("FAIL  no L core on the grid keeps to the aspect ratio and notch share")
        return 1
    best = cores[0]
    north, south, west, east = margin
    die_width = best["width"] + west + east
    die_height = best["height"] + north + south
    current_area = layout.polygon_area(current)

    print("Measured area of both levels, in um2:")
    print()
    print(f"{'Level':14} {'Cells':>10} {'Macros':>10} {'Total':>10}")
    print(f"{'shehnai_rob':14} {top_cells:10.1f} {top_macros:10.1f} {top_cells + top_macros:10.1f}")
    print(f"{arguments.partition_name:14} {part_cells:10.1f} {part_macros:10.1f} {part_cells + part_macros:10.1f}")
    print(f"{'both':14} {top_cells + part_cells:10.1f} {top_macros + part_macros:10.1f} {total:10.1f}")
    print()
    print(f"Outline at {START_UTILIZATION:.0f}% starting utilization, {ASPECT_RATIO}:1 with the northeast quarter "
          f"notched, on the {STEP_X} by {STEP_Y} um grid:")
    print()
    print("| Item | Size |")
    print("|---|---|")
    print(f"| Bounding box (die) | {die_width:.3f} x {die_height:.3f} um, {best['ratio']:.3f}:1 |")
    print(f"| Core box | {best['width']:.3f} x {best['height']:.3f} um |")
    print(f"| Notch (core coordinates) | x above {best['notch_x']:.3f} um, y above {best['notch_y']:.3f} um, "
          f"{100 * best['notch_share']:.1f}% of the box |")
    print(f"| Core area | {best['area']:.1f} um2, {wanted:.1f} um2 wanted |")
    print(f"| Starting utilization | {100 * total / best['area']:.1f}% |")
    print(f"| Core area of the settings | {current_area:.1f} um2, {100 * total / current_area:.1f}% |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
