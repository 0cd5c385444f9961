#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan_faults.py   Planted faults that the floorplan check must catch
# ---------------------------------------------------------------------------
"""Plants one fault at a time in a copy of a placed DEF or of the flow's
settings and runs scripts/check_floorplan.py on it. Each fault must fail its own rule, and
the unchanged DEF is run first for comparison.

    tests/cases/floorplan_faults.py LEVEL PLACED.def [--settings FILE] [--lef EXTRA.lef]
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_floorplan.py")
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "pending")


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
def turn_first_macro(text):
    """Mirrors the first register file, so its pins face away."""
    pattern = re.compile(r"(- \S+ fakeregfile_\S+ \+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )(N|FN|S|FS)\b")
    flip = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    return pattern.sub(lambda match: match.group(1) + flip[match.group(2)], text, count=1)


def move_pin_to_wrong_edge(text):
    """Moves the east-most signal pin onto the west edge, halfway up."""
    pattern = re.compile(r"(- (?!VDD|VSS)\S+ \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)", re.S)
    matches = list(pattern.finditer(text))
    match = max(matches, key=lambda found: int(found.group(2)))
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    height = max(int(value) for value in re.findall(r"-?\d+", die)[1::2])
    return text[:match.start()] + match.group(1) + f"0 {height // 2}" + match.group(4) + text[match.end():]


def cell_into_halo(text):
    """Moves a cell onto the lower left corner of the first register file."""
    macro = re.search(r"- \S+ fakeregfile_\S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
    cell = re.compile(r"(- \S+ (?:INV|BUF)x\S+ \+ PLACED \( )(-?\d+) (-?\d+)( \))")
    return cell.sub(lambda match: match.group(1) + f"{macro.group(1)} {macro.group(2)}" + match.group(4), text, count=1)


def pin_on_m8(text):
    """Puts the first signal pin on M8."""
    pattern = re.compile(r"(- (?!VDD|VSS)\S+ \+ NET [^;]*?\+ LAYER )M\d", re.S)
    return pattern.sub(lambda match: match.group(1) + "M8", text, count=1)


def cut_chain(text):
    """Disconnects the SI pin of one scan flop from its chain."""
    return re.sub(r"\( (\S+) SI \)", r"", text, count=1)


def widen_die(text):
    """Moves the die's east edge one floorplan step (1.728 um) further east."""
    match = re.search(r"DIEAREA (.*?);", text)
    points = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    east = max(points[0::2])
    points = [value + 1728 if index % 2 == 0 and value == east else value for index, value in enumerate(points)]
    area = " ".join(f"( {points[index]} {points[index + 1]} )" for index in range(0, len(points), 2))
    return text[:match.start()] + f"DIEAREA {area} " + text[match.end() - 1:]


FAULTS = [
    ("macro turned away", turn_first_macro, "macro orientation", None),
    ("east-most pin moved to the west edge", move_pin_to_wrong_edge, "pin sides", None),
    ("cell in a halo", cell_into_halo, "keep-outs", None),
    ("pin above M7", pin_on_m8, "routing layers", None),
    ("scan chain cut", cut_chain, "scan chains", None),
    ("die wider than the frozen outline", widen_die, "frozen outline", "shehnai_rob"),
]


# Settings faults: each edits a copy of the flow's settings.
def one_chain_fewer(text):
    """Plans one scan chain fewer than the layout has."""
    return re.sub(r"(set SCAN_CHAINS[^\n]*?)(\d+)(\}*\s*)$",
                  lambda match: match.group(1) + str(int(match.group(2)) - 1) + match.group(3),
                  text, count=1, flags=re.M)


def route_above_m7(text):
    """Lets signals route to M8."""
    return re.sub(r"(set MAX_ROUTING_LAYER\s+)M7", r"\1M8", text, count=1)


def core_shorter(text):
    """Plans the core one floorplan step (8.64 um) shorter."""
    return re.sub(r"(set CORE_HEIGHT\s+)([0-9.]+)",
                  lambda match: match.group(1) + f"{float(match.group(2)) - 8.64:.3f}", text, count=1)


SETTINGS_FAULTS = [
    ("one scan chain fewer planned", one_chain_fewer, "scan chains", None),
    ("signals allowed on M8", route_above_m7, "routing layers", None),
    ("core one step shorter", core_shorter, "start utilization", "shehnai_rob"),
]


def listed(level, rule):
    """A rule that the unchanged inputs fail counts as shown to fail only
    where the pending list holds it; the run says so."""
    key = f"floorplan_{level}_{rule.replace(' ', '_')}"
    with open(PENDING) as handle:
        found = any(line.split()[:1] == [key] for line in handle)
    if found:
        print(f"        {rule} fails on the unchanged inputs too, listed under {key}")
    return found


def run(level, path, extra):
    result = subprocess.run([sys.executable, CHECK, level, path, *extra], capture_output=True, text=True)
    failed = {line[6:30].strip() for line in result.stdout.splitlines() if line.startswith("FAIL")}
    return result.returncode, failed, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("placed_def")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--synth", nargs=2)
    arguments = parser.parse_args()
    # Planted faults are judged without the pending list
    extra = ["--pending", os.devnull]
    if arguments.settings:
        extra += ["--settings", arguments.settings]
    for lef in arguments.lef:
        extra += ["--lef", lef]
    synth = ["--synth", *arguments.synth] if arguments.synth else []
    extra += synth

    with open(arguments.placed_def) as handle:
        original = handle.read()
    _, clean_failures, _ = run(arguments.level, arguments.placed_def, extra)
    print(f"unchanged DEF fails: {', '.join(sorted(clean_failures)) or 'nothing'}")

    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, plant, rule, level in FAULTS:
            if level not in (None, arguments.level):
                continue
            changed = plant(original)
            if changed == original:
                print(f"MISSED  {name}: the fault could not be planted")
                missed += 1
                continue
            path = os.path.join(folder, os.path.basename(arguments.placed_def))
            with open(path, "w") as handle:
                handle.write(changed)
            code, failures, _ = run(arguments.level, path, extra)
            caught = code != 0 and rule in failures and (rule not in clean_failures or listed(arguments.level, rule))
            print(f"{'CAUGHT' if caught else 'MISSED'}  {name}: exit {code}, failed {', '.join(sorted(failures))}")
            missed += not caught
        settings_path = arguments.settings or f"flow/config_{arguments.level}.tcl"
        with open(settings_path) as handle:
            settings = handle.read()
        lefs = [word for lef in arguments.lef for word in ("--lef", lef)]
        for name, plant, rule, level in SETTINGS_FAULTS:
            if level not in (None, arguments.level):
                continue
            changed = plant(settings)
            if changed == settings:
                print(f"MISSED  {name}: the fault could not be planted")
                missed += 1
                continue
            path = os.path.join(folder, os.path.basename(settings_path))
            with open(path, "w") as handle:
                handle.write(changed)
            code, failures, _ = run(arguments.level, arguments.placed_def,
                                    ["--settings", path, *lefs, *synth, "--pending", os.devnull])
            caught = code != 0 and rule in failures and (rule not in clean_failures or listed(arguments.level, rule))
            print(f"{'CAUGHT' if caught else 'MISSED'}  {name}: exit {code}, failed {', '.join(sorted(failures))}")
            missed += not caught
    print("ALL FAULTS CAUGHT" if not missed else f"{missed} FAULTS MISSED")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
