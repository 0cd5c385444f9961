#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_sum.py   Static drop of each rail over both levels
# ---------------------------------------------------------------------------
"""Usage: scripts/ir_sum.py --top REPORT.json --partition REPORT.json [--limit PCT]
       scripts/ir_sum.py --estimate --top DROPS.json --partition DROPS.json [--limit PCT]

Each REPORT.json is a sign-off run's report of one level, with its ir check.
With --estimate, each DROPS.json is the estimate of one level that
scripts/drop_limit.py --write keeps, with the register files at the
specification's power.
"""

import argparse
import json
import os
import re
import sys

# Sign-off finds each level's drop at the workload itself. Static drop scales
# with current, so the drops are added and scaled to 1.25 times the workload.
LOAD_SCALE = 1.25
LIMIT_PCT = 3.0

# Levels whose drop adds up on each rail. The partition's cells sit on
# VDD_SW alone, so VDD is the top's own.
RAILS = {
    "VDD":    ["top"],
    "VDD_SW": ["top", "partition"],
    "VSS":    ["top", "partition"],
}

DROP = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s*%")


class ReportError(Exception):
    pass


def rail_drops(path):
    """Drop of each rail in percent, from the ir check of a report."""
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such report")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise ReportError(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ReportError(f"{path}: the run has no ir check (not run: {'ir' in report.get('not_run', [])})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            if item.get("status") not in ("pass", "fail"):
                raise ReportError(f"{path}: ir item {name} is {item.get('status')}: {item.get('text', '')}")
            continue
        if item.get("status") not in ("pass", "fail"):
            raise ReportError(f"{path}: {name} is {item.get('status')}: {item.get('text', '')}")
        match = DROP.match(item.get("text", ""))
        if match is None:
            raise ReportError(f"{path}: {name} reads '{item.get('text', '')}', no drop in percent")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ReportError(f"{path}: the ir check is {check.get('status')} with no rail's drop")
    return report.get("top", "?"), drops


ESTIMATE_KIND = "drop estimate"


def estimate_drops(path):
    """Drop of each rail in percent, from a level's written estimate."""
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such estimate")
    with open(path) as handle:
        try:
            estimate = json.load(handle)
        except json.JSONDecodeError as error:
            raise ReportError(f"{path}: not JSON ({error})")
    if not isinstance(estimate, dict) or estimate.get("kind") != ESTIMATE_KIND:
        raise ReportError(f"{path}: not a drop estimate of scripts/drop_limit.py --write")
    drops = estimate.get("drops_pct")
    if not isinstance(drops, dict) or not drops:
        raise ReportError(f"{path}: no drop of any rail")
    for rail, value in drops.items():
        if not isinstance(value, (int, float)) or value < 0:
            raise ReportError(f"{path}: {rail} reads {value!r}, no drop in percent")
    return estimate.get("level", "?"), {rail: float(value) for rail, value in drops.items()}


def main():
    parser = argparse.ArgumentParser(description="Static drop of each rail over both levels.")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    parser.add_argument("--partition", required=True, help="sign-off report of the partition")
    parser.add_argument("--estimate", action="store_true",
                        help="read each level's written drop estimate in place of its sign-off report")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    paths = {"top": arguments.top, "partition": arguments.partition}
    drops = {}
    names = {}
    try:
        for level, path in paths.items():
            reader = estimate_drops if arguments.estimate else rail_drops
            names[level], drops[level] = reader(path)
    except ReportError as error:
        print(f"FAIL  {error}")
        return 1
    if names["top"] == names["partition"]:
        print(f"FAIL  both reports are of {names['top']}")
        return 1

    source = "Estimated static drop at the specification's power" if arguments.estimate else "Static drop"
    print(f"{source} of each rail, {names['top']} from {arguments.top}, "
          f"{names['partition']} from {arguments.partition}:")
    print()
    print(f"{'Rail':8} {names['top'] + ' %':>16} {names['partition'] + ' %':>16} {'Sum %':>8} "
          f"{'x' + str(LOAD_SCALE) + ' %':>8} {'Limit %':>8}")
    problems = []
    for rail, levels in RAILS.items():
        figures = []
        for level in ("top", "partition"):
            if level not in levels:
                figures.append(None)
            elif rail not in drops[level]:
                problems.append(f"{rail}: no drop in the {names[level]} report")
                figures.append(None)
            else:
                figures.append(drops[level][rail])
        known = [figure for figure in figures if figure is not None]
        total = sum(known)
        scaled = LOAD_SCALE * total
        cells = [f"{figure:16.3f}" if figure is not None else f"{'-':>16}" for figure in figures]
        print(f"{rail:8} {cells[0]} {cells[1]} {total:8.3f} {scaled:8.3f} {arguments.limit:8.2f}")
        if len(known) == len(levels) and scaled >= arguments.limit:
            problems.append(f"{rail} at {scaled:.3f}%")
    extra = sorted((set(drops["top"]) | set(drops["partition"])) - set(RAILS))
    print()
    if extra:
        problems.append(f"rails with no rule here: {', '.join(extra)}")
    if problems:
        print(f"FAIL  {'; '.join(problems)}")
        return 1
    print(f"PASS  every rail below {arguments.limit:.1f}% at {LOAD_SCALE} times the workload")
    return 0


if __name__ == "__main__":
    sys.exit(main())
