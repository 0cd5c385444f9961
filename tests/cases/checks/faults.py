#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# faults.py   Planted faults that the own checks must catch
# ---------------------------------------------------------------------------
"""Usage: tests/cases/checks/faults.py CHECK --work DIR [inputs]"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")


def run(command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True, cwd=ROOT, check=False)
    return result.returncode, result.stdout + result.stderr


def rule_word(output, rule):
    for line in output.splitlines():
        match = re.match(r"^(PASS|FAIL|OPEN)\s+(.*)$", line)
        if match and match.group(2).startswith(rule):
            return match.group(1)
    return None


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def changed(text, new_text, fault):
    if new_text == text:
        raise SystemExit(f"fault {fault}: the input has nothing to change")
    return new_text


class Trial:
    def __init__(self):
        self.misses = []

    def expect(self, fault, rule, command, baseline):
        """The fault must fail its rule, which the unchanged inputs did not.

        A rule of '' stands for the check's verdict as a whole.
        """
        code, output = run(command)
        before_code, before_output = baseline
        if rule:
            word = rule_word(output, rule)
            before = rule_word(before_output, rule)
        else:
            word = "FAIL" if code != 0 and re.search(r"^FAIL", output, re.M) else "PASS"
            before = "PASS" if before_code == 0 else "FAIL"
        caught = code != 0 and word == "FAIL"
        fair = before != "FAIL"
        verdict = "caught" if caught and fair else "MISSED"
        print(f"{verdict:7} {fault:28} rule '{rule}': {before or '-'} before, {word or '-'} planted, exit {code}")
        if verdict != "caught":
            self.misses.append(fault)
            print("\n".join("        " + line for line in output.splitlines()[-15:]))

    def finish(self):
        print()
        if self.misses:
            print(f"FAIL  faults not caught: {', '.join(self.misses)}")
            return 1
        print("PASS  every planted fault was caught")
        return 0


def baseline(command):
    code, output = run(command)
    print(f"unchanged inputs: exit {code}")
    print("\n".join("        " + line for line in output.splitlines() if re.match(r"^(PASS|FAIL|OPEN)", line)))
    return code, output


# ---------------------------------------------------------------------------
# Clamps
# ---------------------------------------------------------------------------
CLAMP = re.compile(r"(AND2x\d+_ASAP7_75t_\w+ \\u_iso\.g_clamp\[0\]\.u_and  \(\.A\()([^)]+)(\),\s*\.B\()([^)]+)"
                   r"(\),\s*\.Y\()([^)]+)(\),\s*\.VDD\()(\w+)(\),)")


def clamp_faults(arguments, trial):
    top = read(arguments.top_netlist)
    libs = [item for lib in arguments.lib for item in ("--lib", lib)]
    libs += ["--upf", arguments.upf]
    check = [os.path.join(SCRIPTS, "check_clamps.py")]
    before = baseline(check + [arguments.top_netlist, arguments.partition_netlist] + libs)
    match = CLAMP.search(top)
    if match is None:
        raise SystemExit("no u_iso.g_clamp[0] clamp with A, B, Y and VDD in the top's netlist")
    signal, enable, output = match.group(2), match.group(4), match.group(6)

    def plant(name, text):
        path = write(os.path.join(arguments.work, name, os.path.basename(arguments.top_netlist)), text)
        return check + [path, arguments.partition_netlist] + libs

    # A buffer on the always-on rail between the partition's pin and its clamp
    text = top[:match.start()] + \
        f" BUFx2_ASAP7_75t_R planted_buffer (.A({signal}),\n    .Y(planted_net),\n    .VDD(VDD),\n    .VSS(VSS));\n" + \
        match.group(0).replace(f".A({signal})", ".A(planted_net)") + top[match.end():]
    text = text.replace(" wire ", " wire planted_net;\n wire ", 1)
    trial.expect("buffer before clamp", "clamped", plant("clamp_buffer", changed(top, text, "buffer")), before)

    # The clamp left out: the partition's pin drives the clamp's loads
    end = top.index(");", match.end()) + 2
    text = top[:match.start()] + top[end:]
    text = re.sub(rf"([({{,]\s*){re.escape(output)}(\s*[)}},])", rf"\g<1>{signal}\g<2>", text)
    trial.expect("clamp left out", "clamped", plant("clamp_missing", changed(top, text, "missing")), before)

    # A clamp whose enable is tied high
    text = top[:match.start()] + match.group(0).replace(f".B({enable})", ".B(1'b1)") + top[match.end():]
    trial.expect("enable tied high", "clamp enable", plant("clamp_enable", changed(top, text, "enable")), before)

    # A clamp on the switched rail
    text = top[:match.start()] + match.group(0).replace(".VDD(VDD)", f".VDD({arguments.switched})") + top[match.end():]
    trial.expect("clamp on switched rail", "clamp supply", plant("clamp_supply", changed(top, text, "supply")), before)

    # Power intent naming the power controller's output, which the core
    # reset does not close, or one enable for the scan outputs as well
    intent = read(arguments.upf)
    check_upf = [os.path.join(SCRIPTS, "check_clamps.py"), arguments.top_netlist, arguments.partition_netlist] + \
        [item for lib in arguments.lib for item in ("--lib", lib)]
    text = re.sub(r"-isolation_signal clamp_open\b", "-isolation_signal iso_open", intent)
    path = write(os.path.join(arguments.work, "upf_signal", os.path.basename(arguments.upf)),
                 changed(intent, text, "isolation signal"))
    trial.expect("isolation signal iso_open", "power intent", check_upf + ["--upf", path], before)
    text = re.sub(r"\nset_isolation ISO_SW_SCAN .*?(?=\n\n|\Z)", "", intent, flags=re.S)
    path = write(os.path.join(arguments.work, "upf_scan", os.path.basename(arguments.upf)),
                 changed(intent, text, "scan strategy"))
    trial.expect("scan strategy left out", "power intent", check_upf + ["--upf", path], before)


# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
def slvt_faults(arguments, trial):
    check = [os.path.join(SCRIPTS, "slvt_share.py")]
    before = baseline(check + [f"{arguments.level}={arguments.netlist}"])
    text = read(arguments.netlist)
    planted = re.sub(r"(_ASAP7_75t_)(R|L)\b", r"\1SL", text)
    path = write(os.path.join(arguments.work, "slvt_all", os.path.basename(arguments.netlist)),
                 changed(text, planted, "slvt"))
    trial.expect("every cell SLVT", "", check + [f"{arguments.level}={path}"], before)


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
def utilization_faults(arguments, trial):
    lefs = [item for lef in arguments.lef for item in ("--lef", lef)]
    check = [os.path.join(SCRIPTS, "region_utilization.py"), arguments.level, "--pending", os.devnull]
    before = baseline(check + [arguments.placed_def] + lefs)
    text = read(arguments.placed_def)

    # Every cell of the load queue moved onto the cell nearest the die's
    # north-west corner, in the control region
    placed = re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", text)
    if not placed:
        raise SystemExit(f"{arguments.placed_def}: no placed cell")
    anchor = max(placed, key=lambda point: int(point[1]) - int(point[0]))
    pattern = re.compile(r"(- u_load_queue\S* \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \))")
    planted = pattern.sub(lambda match: f"{match.group(1)}{anchor[0]} {anchor[1]}{match.group(4)}", text)
    path = write(os.path.join(arguments.work, "utilization_crowd", os.path.basename(arguments.placed_def)),
                 changed(text, planted, "crowd"))
    if before[0] == 0:
        trial.expect("cells crowded into a region", "", check + [path] + lefs, before)
        return

    # The unchanged layout already fails and is listed: the planted fault
    # must still fail, with figures of its own
    key = f"utilization_{arguments.level}"
    with open(os.path.join(ROOT, "signoff", "pending")) as handle:
        listed = any(line.split()[:1] == [key] for line in handle)
    code, output = run(check + [path] + lefs)
    line_before = [line for line in before[1].splitlines() if line.startswith("FAIL")]
    line_after = [line for line in output.splitlines() if line.startswith("FAIL")]
    caught = listed and code != 0 and line_after and line_after != line_before
    print(f"{'caught' if caught else 'MISSED':7} {'cells crowded into a region':28} the unchanged layout fails too "
          f"({'listed under ' + key if listed else 'not listed'}); planted: {line_after[0] if line_after else 'no FAIL'}")
    if not caught:
        trial.misses.append("cells crowded into a region")


# ---------------------------------------------------------------------------
# Layout gate
# ---------------------------------------------------------------------------
def layout_faults(arguments, trial):
    level = arguments.level
    base = os.path.join(arguments.work, "layout_base")
    os.makedirs(base, exist_ok=True)
    def_path = os.path.join(arguments.stage, f"{level}.def")
    shutil.copy(def_path, os.path.join(base, f"{level}.def"))
    # The two reports start empty here, so that a planted line is judged on
    # its own. check-layout judges the real ones.
    for name in ("check_setup.txt", "sdc_read.txt"):
        write(os.path.join(base, name), "")
    lefs = [item for lef in arguments.lef for item in ("--lef", lef)]
    check = [os.path.join(SCRIPTS, "check_layout.py"), level]

    def command(stage, power=arguments.power_netlist):
        return check + ["--stage", stage, "--power-netlist", power] + lefs

    before = baseline(command(base))

    def plant(name, file_name, edit):
        folder = os.path.join(arguments.work, f"layout_{name}")
        if os.path.exists(folder):
            shutil.rmtree(folder)
        shutil.copytree(base, folder)
        path = os.path.join(folder, file_name)
        text = read(path)
        write(path, changed(text, edit(text), name))
        return folder

    defs = read(os.path.join(base, f"{level}.def"))
    macros = re.findall(r"- (\S+) (fakeregfile_\S+|rob_upper) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", defs)
    if len(macros) < 2:
        raise SystemExit(f"{def_path}: fewer than two macros to plant faults on")
    first, second = macros[0], macros[1]
    placement = re.compile(rf"(- {re.escape(second[0])} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")

    folder = plant("overlap", f"{level}.def",
                   lambda text: placement.sub(lambda m: f"{m.group(1)}{first[2]} {first[3]}{m.group(4)}", text))
    trial.expect("macro over another", "macros", command(folder), before)

    folder = plant("off_grid", f"{level}.def",
                   lambda text: placement.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 1} {m.group(3)}{m.group(4)}", text))
    trial.expect("macro off the grid", "macros", command(folder), before)

    def drop_wires(text):
        start = text.index("\nNETS ")
        wired = re.compile(r"(\n\s*- \S+(?: \( \S+ \S+ \)){2,}[^;]*?)\n\s*\+ ROUTED[^;]*;", re.S)
        match = wired.search(text, start)
        return text[:match.start()] + match.group(1) + " ;" + text[match.end():]
    folder = plant("unrouted", f"{level}.def", drop_wires)
    trial.expect("net without wires", "unrouted nets", command(folder), before)

    power = read(arguments.power_netlist)
    planted = re.sub(r"(FILLER\w* \S+ \()\.VDD\(\w+\),", r"\1", power, count=1)
    power_path = write(os.path.join(arguments.work, "layout_supply", os.path.basename(arguments.power_netlist)),
                       changed(power, planted, "supply"))
    trial.expect("supply pin left open", "supply pins", command(base, power=power_path), before)

    folder = plant("unconstrained", "check_setup.txt",
                   lambda text: text + "Warning: There is 1 unconstrained endpoint.\n  u_planted/D\n")
    trial.expect("unconstrained endpoint", "unconstrained", command(folder), before)

    folder = plant("sdc", "sdc_read.txt", lambda text: text + "[WARNING] port 'planted_port' not found.\n")
    trial.expect("constraint matching nothing", "constraint matches", command(folder), before)

    # An input port that has a load is no unread input, whatever the report
    ports = set(re.findall(r"\n\s*- (\S+) \+ NET \S+ \+ DIRECTION INPUT", defs))
    loaded = [name for name, rest in re.findall(r"\n\s*- (\S+) \( PIN \S+ \)((?: \( \S+ \S+ \))+)", defs)
              if name in ports and "PIN" not in rest]
    if not loaded:
        raise SystemExit(f"{def_path}: no input port with a load to plant on")
    folder = plant("loaded_port", "check_setup.txt",
                   lambda text: text + f"Warning: There is 1 unconstrained endpoint.\n  {loaded[0]}\n")
    trial.expect("input port with a load reported untimed", "unconstrained", command(folder), before)

    # A pending row for an untimed endpoint that the report does not name
    pending = write(os.path.join(arguments.work, "layout_pending", "pending"),
                    f"layout_{level}_unconstrained/u_planted/D   planted row\n")
    trial.expect("pending row naming no untimed endpoint", "unconstrained",
                 command(base) + ["--pending", pending], before)


# ---------------------------------------------------------------------------
# IR sum and outline
# ---------------------------------------------------------------------------
def ir_faults(arguments, trial):
    check = [os.path.join(SCRIPTS, "ir_sum.py")]
    top = os.path.join(HERE, "ir_top.json")
    before = baseline(check + ["--top", top, "--partition", os.path.join(HERE, "ir_partition_low.json")])
    if before[0] != 0:
        trial.misses.append("ir cases within the limit")
    trial.expect("VDD_SW over the limit", "", check + ["--top", top, "--partition",
                                                       os.path.join(HERE, "ir_partition_high.json")], before)
    trial.expect("partition's ir check errored", "", check + ["--top", top, "--partition",
                                                              os.path.join(HERE, "ir_partition_error.json")], before)
    trial.expect("partition report missing", "", check + ["--top", top, "--partition",
                                                          os.path.join(arguments.work, "no_such_report.json")], before)
    # The same sum over the levels' written estimates
    check = check + ["--estimate"]
    top = os.path.join(HERE, "ir_estimate_top.json")
    before = baseline(check + ["--top", top, "--partition", os.path.join(HERE, "ir_estimate_partition_low.json")])
    if before[0] != 0:
        trial.misses.append("estimate cases within the limit")
    trial.expect("estimated VDD_SW over", "", check + ["--top", top, "--partition",
                                                       os.path.join(HERE, "ir_estimate_partition_high.json")], before)
    trial.expect("report given as estimate", "", check + ["--top", top, "--partition",
                                                          os.path.join(HERE, "ir_partition_low.json")], before)
    trial.expect("estimate missing", "", check + ["--top", top, "--partition",
                                                  os.path.join(arguments.work, "no_such_estimate.json")], before)


def estimate_faults(arguments, trial):
    check = [os.path.join(SCRIPTS, "drop_limit.py"), arguments.level]
    tail = ["--limits", arguments.limits, "--", *arguments.estimate_args.split()]
    before = baseline(check + ["--report", arguments.report] + tail)
    report = json.loads(read(arguments.report))
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise SystemExit(f"{arguments.report}: no power figures to plant a fault on")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    figures["power_mw"] += 9 * cells
    path = write(os.path.join(arguments.work, "estimate_power", "report.json"), json.dumps(report))
    trial.expect("cells at ten times the power", "", check + ["--report", path] + tail, before)
    trial.expect("report missing", "", check + ["--report", os.path.join(arguments.work, "no_such_report.json")] + tail,
                 before)


def estimate_join_faults(arguments, trial):
    """The top's VSS over the partition meets the rest only by short M8 patches."""
    report = write(os.path.join(arguments.work, "estimate_join", "report.json"),
                   json.dumps({"figures": {"power_mw": 40.0, "macro_power_mw": 0.0}}))
    estimate = arguments.estimate_args.split()
    check = [os.path.join(SCRIPTS, "drop_limit.py"), arguments.level, "--report", report,
             "--limits", arguments.limits, "--partition-report", arguments.partition,
             "--partition-macros", "8", "--"]
    before = baseline(check + estimate)
    placed = estimate[0]
    text = read(placed)
    patch = re.compile(r"^\s*NEW M8 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)\n", re.M)
    planted = changed(text, patch.sub("", text), "join")
    path = write(os.path.join(arguments.work, "estimate_join", os.path.basename(placed)), planted)
    trial.expect("partition's VSS patches cut", "", check + [path, *estimate[1:]], before)


def outline_faults(arguments, trial):
    check = [os.path.join(SCRIPTS, "outline.py")]
    before = baseline(check + [arguments.top, arguments.partition])
    text = read(arguments.partition)
    planted = re.sub(r"^(\s*)INVx\w+", r"\1PLANTEDx1_ASAP7_75t_R", text, count=1, flags=re.M)
    path = write(os.path.join(arguments.work, "outline_unknown", os.path.basename(arguments.partition)),
                 changed(text, planted, "outline"))
    trial.expect("cell of no LEF", "", check + [arguments.top, path], before)


# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
def handoff_copy(source, target, replace=None):
    """The folder as links to its files, with some of them replaced."""
    replace = replace or {}
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.isfile(path):
            os.symlink(os.path.abspath(replace.get(name, path)), os.path.join(target, name))
    return target


def handoff_faults(arguments, trial):
    level = arguments.level
    source = arguments.handoff
    check = [os.path.join(SCRIPTS, "check_handoff.py"), level, *shlex.split(arguments.check_args)]

    def command(name, folder):
        return check + ["--dir", folder, "--work", os.path.join(arguments.work, "handoff", name, "timing")]

    clean = handoff_copy(source, os.path.join(arguments.work, "handoff", "clean", "views"))
    before = baseline(command("clean", clean))

    slow = f"{level}_{arguments.mode}_slow.lib"
    fast = os.path.join(source, f"{level}_{arguments.mode}_fast.lib")
    wrong = handoff_copy(source, os.path.join(arguments.work, "handoff", "corner", "views"), {slow: fast})
    trial.expect("fast Liberty as the slow one", "", command("corner", wrong), before)

    lef = read(os.path.join(source, f"{level}.lef"))
    pin = re.search(r"^  PIN (?!VDD|VSS)(\S+)\n.*?^  END \1\n", lef, re.M | re.S)
    if pin is None:
        raise SystemExit("fault handoff: the LEF has no signal pin")
    dropped = write(os.path.join(arguments.work, "handoff", "pin_lef", f"{level}.lef"),
                    changed(lef, lef.replace(pin.group(0), "", 1), "handoff"))
    folder = handoff_copy(source, os.path.join(arguments.work, "handoff", "pin", "views"),
                          {f"{level}.lef": dropped})
    trial.expect(f"LEF without pin {pin.group(1)}", "", command("pin", folder), before)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Planted faults that the own checks must catch.")
    parser.add_argument("check", choices=["clamps", "slvt", "utilization", "layout", "ir", "estimate", "join", "outline",
                                          "handoff"])
    parser.add_argument("--work", required=True, help="folder for the planted copies")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--upf", help="power intent of the top")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--switched", default="VDD_SW")
    parser.add_argument("--level")
    parser.add_argument("--netlist")
    parser.add_argument("--placed-def")
    parser.add_argument("--stage")
    parser.add_argument("--power-netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    parser.add_argument("--limits")
    parser.add_argument("--estimate-args", default="")
    parser.add_argument("--top")
    parser.add_argument("--partition")
    parser.add_argument("--handoff", help="hand-off folder of the level")
    parser.add_argument("--mode", default="full_window")
    parser.add_argument("--check-args", default="", help="the read-back's options but --dir and --work")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    trial = Trial()
    print(f"Planted faults of the {arguments.check} check")
    print()
    {"clamps": clamp_faults, "slvt": slvt_faults, "utilization": utilization_faults,
     "layout": layout_faults, "ir": ir_faults, "estimate": estimate_faults, "join": estimate_join_faults,
     "outline": outline_faults, "handoff": handoff_faults}[arguments.check](arguments, trial)
    return trial.finish()


if __name__ == "__main__":
    sys.exit(main())
