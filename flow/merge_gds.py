#!/usr/bin/env python3
# ============================================================================
# merge_gds.py   DEF of a level merged with its cells' GDS
# ============================================================================
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF through the kit's layer map, with LEF paths given in full: the
    # technology file's own are relative and would lose the vias.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells from LEF are emptied and take their layout from the GDS files.
    # Vias stay as the DEF drew them.
    from_lef = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        from_lef.append(cell.name)
    for gds in args.gds:
        layout.read(gds)

    empty = re.compile(args.empty)
    missing = []
    black_boxes = []
    for name in from_lef:
        cell = layout.cell(name)
        if cell is not None and not cell.bbox().empty():
            continue
        if empty.fullmatch(name):
            black_boxes.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # Only the level's own tree is written.
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)

    # No time stamps, so that the same DEF gives the same file, which is
    # how a partition's sign-off run is found again from the top's.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(args.out, save)
    print(f"merge_gds: {args.out}, {len(from_lef)} cells from LEF, black boxes: {' '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main()
