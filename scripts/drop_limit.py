#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_limit.py   Estimated drop of one level against its limit
# ---------------------------------------------------------------------------
"""Usage: scripts/drop_limit.py LEVEL --report REPORT.json --limits LIMITS.toml
                             [--partition-report REPORT.json --partition-macros N]
                             [--write DROPS.json] -- ESTIMATE_ARGS...

ESTIMATE_ARGS go to scripts/ir_estimate.py after the level, with the cells'
power taken from the sign-off report. --write keeps each net's estimated
drop for scripts/ir_sum.py --estimate.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))

# The partition's register files are counted at the specification's 1.0 mW
# each, whatever sign-off's run took from the kit's Liberty.
PARTITION_MACRO_MW = 1.0

# The kind that scripts/ir_sum.py --estimate asks of a written file
DROPS_KIND = "drop estimate"

ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\S+ \(")


class DropError(Exception):
    pass


def cell_power(path):
    """Power of a level's own cells at sign-off's workload, in mW."""
    if not os.path.isfile(path):
        raise DropError(f"{path}: no such report")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise DropError(f"{path}: no power_mw and macro_power_mw figures")
    return figures["power_mw"] - figures["macro_power_mw"]


def drop_limit(path):
    if not os.path.isfile(path):
        raise DropError(f"{path}: no such limits file")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    if "ir_drop_pct" not in limits.get("limits", {}):
        raise DropError(f"{path}: no [limits] ir_drop_pct")
    return float(limits["limits"]["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description="Estimated drop of one level against its limit.")
    parser.add_argument("level")
    parser.add_argument("--report", required=True, help="sign-off report of the level")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--partition-report", help="sign-off report of a partition placed in the level")
    parser.add_argument("--partition-macros", type=int, default=0, help="register files in that partition")
    parser.add_argument("--write", help="write each net's estimated drop to this JSON file")
    own = sys.argv[1:]
    estimate = []
    if "--" in own:
        estimate = own[own.index("--") + 1:]
        own = own[:own.index("--")]
    arguments = parser.parse_args(own)
    if not estimate:
        parser.error("the estimate's arguments follow --")

    try:
        limit = drop_limit(arguments.limits)
        cells = cell_power(arguments.report)
        command = [sys.executable, os.path.join(HERE, "ir_estimate.py"), arguments.level, *estimate,
                   "--logic-mw", f"{cells:.3f}"]
        if arguments.partition_report:
            partition = cell_power(arguments.partition_report) + PARTITION_MACRO_MW * arguments.partition_macros
            command += ["--partition-mw", f"{partition:.3f}"]
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        print(result.stdout, end="")
        if result.returncode != 0:
            raise DropError(f"the estimate exits {result.returncode}: {result.stderr.strip()[-300:]}")
        rows = {}
        for line in result.stdout.splitlines():
            match = ROW.match(line)
            if match:
                rows[match.group(1)] = float(match.group(6))
        if not rows or "ESTIMATE:" not in result.stdout:
            raise DropError("no drop of any net in the estimate's output")
        if arguments.write:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.write)), exist_ok=True)
            with open(arguments.write, "w") as handle:
                json.dump({"level": arguments.level, "kind": DROPS_KIND, "report": arguments.report,
                           "drops_pct": rows}, handle, indent=2)
                handle.write("\n")
    except (DropError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1

    print()
    over = [f"{net} at {value:.2f}%" for net, value in rows.items() if value > limit]
    if over:
        print(f"FAIL  {arguments.level}: {', '.join(over)}, limit {limit}%")
        return 1
    print(f"PASS  {arguments.level}: {', '.join(f'{net} {value:.2f}%' for net, value in rows.items())}, "
          f"at most {limit}% each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
