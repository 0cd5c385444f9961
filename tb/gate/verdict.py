#!/usr/bin/env python3
# ============================================================================
# verdict.py   Pass or fail of one gate simulation log
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Judge a log by its checkers' PASS and FAIL lines.")
    parser.add_argument("log")
    parser.add_argument("--pass", dest="passes", action="append", default=[],
                        help="checker that must pass, with the simulation ending cleanly")
    parser.add_argument("--fail", dest="fails", action="append", default=[],
                        help="checker that must fail on a bad input")
    parser.add_argument("--reason", action="append", default=[],
                        help="text that the failing run must report")
    args = parser.parse_args()
    if not args.passes and not args.fails:
        sys.exit("verdict.py: name a checker with --pass or --fail")

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {args.log}: {error}")
        return 1

    problems = []
    for name in args.passes:
        if not any(re.match(rf"{name} PASS\b", line) for line in lines):
            problems.append(f"no '{name} PASS' line")
        if any(re.match(rf"{name} FAIL\b", line) for line in lines):
            problems.append(f"'{name} FAIL' printed")
    exits = [line for line in lines if line.startswith("simulation exit ")]
    if not exits:
        problems.append("the simulation did not end")
    elif args.passes and exits[-1] != "simulation exit 0":
        problems.append(exits[-1])
    if args.passes:
        errors = [line for line in lines if re.match(r"\s*(ERROR|FATAL|Error)\b", line) or " error: " in line]
        if errors:
            problems.append(f"{len(errors)} error lines, the first: {errors[0].strip()}")
    for name in args.fails:
        if not any(re.match(rf"{name} FAIL\b", line) for line in lines):
            problems.append(f"no '{name} FAIL' line on the bad input")
    for reason in args.reason:
        if not any(reason in line for line in lines):
            problems.append(f"'{reason}' not reported")

    figures = [line for line in lines if line.startswith("FIGURE ")]
    for line in figures:
        print("  " + line)
    if problems:
        print(f"FAIL {args.log}: " + "; ".join(problems))
        return 1
    print(f"PASS {args.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
