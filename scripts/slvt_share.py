#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py   Share of SLVT cells at each level
# ---------------------------------------------------------------------------
"""Usage: scripts/slvt_share.py LEVEL=NETLIST_OR_DEF... [--limit PCT] [--lef EXTRA.lef]"""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

LIMIT_PCT = 35.0
VT_LEFS = {"RVT": "_R_", "LVT": "_L_", "SLVT": "_SL_"}
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def kit_cells():
    """Standard cells of the kit by threshold voltage, from its LEF files."""
    names = {}
    for path in layout.kit_lefs():
        base = os.path.basename(path)
        vt = next((vt for vt, part in VT_LEFS.items() if part in base), None)
        if vt is None:
            continue
        masters, _ = layout.read_lefs([path])
        for master in masters.values():
            if master.kind.startswith(PHYSICAL_ONLY) or master.name.startswith(("TAPCELL", "FILLER", "DECAP")):
                names[master.name] = None
            else:
                names[master.name] = vt
    return names


def masters_of(path):
    if path.endswith(".def"):
        design = layout.read_def(path)
        return Counter(component.master for component in design.components.values())
    modules = layout.read_netlist(path)
    counts = Counter()
    for module in modules.values():
        counts.update(instance.master for instance in module.instances.values()
                      if instance.master not in modules)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition or macro, left out of the count")
    arguments = parser.parse_args()

    rows = []
    problems = []
    try:
        vt_of = kit_cells()
        blocks = set()
        for path in arguments.lef:
            masters, _ = layout.read_lefs([path])
            blocks.update(name for name, master in masters.items() if master.is_block)
        for entry in arguments.levels:
            level, separator, path = entry.partition("=")
            if not separator:
                raise layout.LayoutError(f"'{entry}' is not LEVEL=FILE")
            counts = masters_of(path)
            by_vt = Counter()
            for master, count in counts.items():
                if master in vt_of:
                    if vt_of[master] is not None:
                        by_vt[vt_of[master]] += count
                elif master in blocks or master.startswith("fakeregfile_"):
                    by_vt["block"] += count
                else:
                    raise layout.LayoutError(f"{path}: {master} is neither a kit cell nor a listed block")
            rows.append((level, path, by_vt))
    except (layout.LayoutError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    print("SLVT share of the standard cells at each level:")
    print()
    print(f"{'Level':14} {'Cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}")
    total = Counter()
    for level, path, by_vt in rows:
        cells = by_vt["RVT"] + by_vt["LVT"] + by_vt["SLVT"]
        share = 100.0 * by_vt["SLVT"] / cells if cells else float("nan")
        print(f"{level:14} {cells:8d} {by_vt['RVT']:8d} {by_vt['LVT']:8d} {by_vt['SLVT']:8d} {share:8.1f}")
        total.update(by_vt)
        if not cells:
            problems.append(f"{level}: no standard cell in {path}")
        elif share > arguments.limit:
            problems.append(f"{level}: {share:.1f}% SLVT")
    if len(rows) > 1:
        cells = total["RVT"] + total["LVT"] + total["SLVT"]
        share = 100.0 * total["SLVT"] / cells if cells else float("nan")
        print(f"{'both levels':14} {cells:8d} {total['RVT']:8d} {total['LVT']:8d} {total['SLVT']:8d} {share:8.1f}")
        if cells and share > arguments.limit:
            problems.append(f"both levels: {share:.1f}% SLVT")
    print()
    if problems:
        print(f"FAIL  above {arguments.limit:.0f}%: {'; '.join(problems)}")
        return 1
    print(f"PASS  SLVT at or below {arguments.limit:.0f}% of the cells at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
