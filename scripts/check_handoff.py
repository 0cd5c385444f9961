#!/usr/bin/env python3
# ============================================================================
# check_handoff.py   Read-back of a level's hand-off views
# ============================================================================
"""Usage: scripts/check_handoff.py LEVEL --dir HANDOFF --work DIR [options]"""

import argparse
import concurrent.futures
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys

CORNER_FILES = {"SS": "slow", "TT": "typical", "FF": "fast"}


# ----------------------------------------------------------------------------
# Pins of each view
# ----------------------------------------------------------------------------
def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


class CheckError(Exception):
    pass


def lef_pins(path, level):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {level}")
    signals, supplies = set(), set()
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE (\w+)", match.group(2), re.M)
        kind = use.group(1) if use else "SIGNAL"
        (supplies if kind in ("POWER", "GROUND") else signals).add(match.group(1))
    if not signals:
        raise CheckError(f"{path}: no signal pin in MACRO {level}")
    return signals, supplies


def liberty_pins(path, level):
    text = read(path)
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(level)}"?\s*\)', text, re.M)
    if not cell:
        raise CheckError(f"{path}: no cell {level}")
    body = text[cell.end():]
    signals = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', body, re.M))
    supplies = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', body, re.M))
    if not signals:
        raise CheckError(f"{path}: no pin in cell {level}")
    return signals, supplies


def netlist_ports(path, level):
    """Bits of each port, with their directions, from the module's declarations."""
    text = read(path)
    module = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {level}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", module.group(2), re.M):
        ports[name] = (direction, msb, lsb)
    listed = [name.strip() for name in module.group(1).split(",")]
    undeclared = [name for name in listed if name not in ports]
    if undeclared or not ports:
        raise CheckError(f"{path}: ports without a declaration, such as {undeclared[:3]}")
    return ports


def port_bits(ports, directions):
    bits = set()
    for name, (direction, msb, lsb) in ports.items():
        if direction not in directions:
            continue
        if msb == "":
            bits.add(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
    return bits


def compare_sets(label, reference_label, reference, other):
    missing = sorted(reference - other)
    extra = sorted(other - reference)
    if not missing and not extra:
        return []
    text = f"{label} against {reference_label}:"
    if missing:
        text += f" {len(missing)} missing ({', '.join(missing[:4])})"
    if extra:
        text += f" {len(extra)} extra ({', '.join(extra[:4])})"
    return [text]


def check_pins(args, libs):
    netlist = netlist_ports(args.netlist, args.level)
    power = netlist_ports(args.power_netlist, args.level)
    signals = port_bits(netlist, ("input", "output"))
    supplies = set(power) - set(netlist)
    lef_signals, lef_supplies = lef_pins(os.path.join(args.dir, f"{args.level}.lef"), args.level)
    problems = []
    problems += compare_sets("LEF signal pins", "netlist ports", signals, lef_signals)
    problems += compare_sets("LEF supply pins", "supply netlist's own ports", supplies, lef_supplies)
    for lib in libs:
        lib_signals, lib_supplies = liberty_pins(lib, args.level)
        name = os.path.basename(lib)
        problems += compare_sets(f"{name} pins", "netlist ports", signals, lib_signals)
        problems += compare_sets(f"{name} supply pins", "supply netlist's own ports", supplies, lib_supplies)
    print(f"{'FAIL' if problems else 'PASS'}  {args.level} pins: {len(signals)} signal and {len(supplies)} "
          f"supply ports, LEF and {len(libs)} Liberty files")
    for problem in problems:
        print(f"    {problem}")
    return netlist, problems


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
def write_wrapper(path, level, ports):
    """A netlist of one instance of the model, with the level's own ports."""
    lines = [f"module {level}_model ({', '.join(ports)});"]
    for name, (direction, msb, lsb) in ports.items():
        width = f" [{msb}:{lsb}]" if msb != "" else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {level} u_model (\n    {connections});")
    lines.append("endmodule")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_session(timer, environment, log):
    env = dict(os.environ, **environment)
    command = shlex.split(timer) + ["scripts/handoff_timing.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, check=False)
    return result.returncode


def read_slacks(path):
    if not os.path.isfile(path):
        raise CheckError(f"no port report {path}")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("input", "output", "clock"):
                raise CheckError(f"{path}: line not understood: {line.strip()}")
            slacks[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not slacks:
        raise CheckError(f"{path}: no port")
    return slacks


def exception_ports(sdc, ports):
    """Ports named by a path exception in the mode's SDC or the files it sources."""
    folder = os.path.dirname(sdc)
    texts, queue = [], [sdc]
    while queue:
        text = read(queue.pop()).replace("\\\n", " ")
        texts.append(text)
        queue += [os.path.join(folder, name) for name in re.findall(r"^\s*source\s+\$constraints/(\S+)", text, re.M)]
    patterns = []
    for text in texts:
        for line in text.splitlines():
            if re.match(r"^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b", line):
                for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", line):
                    patterns += (braced or bare).split()
    return {port for port in ports for pattern in patterns
            if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), pattern)}


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    return base.split("_", 1)[0] + "_" if "_" in base else base


# ----------------------------------------------------------------------------
# Comparison of one mode and corner
# ----------------------------------------------------------------------------
# Each group has four figures: the worst max and min slack of its inputs
# (setup, hold) and of its outputs (late and early clock to output). The
# register files' extra derate is put into the slow view's late delays and
# the fast view's early ones, so each corner is judged on its own side, and
# the other side's figures are printed alone.
FIGURES = (("input", 0, "setup", "max"), ("input", 1, "hold", "min"),
           ("output", 0, "out max", "max"), ("output", 1, "out min", "min"))


def compare(label, block, model, groups, bound, sides, excepted):
    problems = []
    rows = []
    if set(block) != set(model):
        problems.append(f"{label}: the sessions timed different ports")
    seen = {}
    for port, (direction, *values) in block.items():
        seen.setdefault(f"({port})" if port in excepted else group_of(port), []).append(port)
    for group in sorted(seen):
        for direction, index, figure, side in FIGURES:
            ports = [port for port in seen[group] if block[port][0] == direction and port in model]
            if not ports:
                continue
            block_worst = min(block[port][index + 1] for port in ports)
            model_worst = min(model[port][index + 1] for port in ports)
            finite = [port for port in ports if not math.isinf(block[port][index + 1])
                      or not math.isinf(model[port][index + 1])]
            worst_port = max(finite, default=None,
                             key=lambda port: abs(block[port][index + 1] - model[port][index + 1])
                             if not (math.isinf(block[port][index + 1]) or math.isinf(model[port][index + 1]))
                             else math.inf)
            if math.isinf(block_worst) and math.isinf(model_worst):
                continue
            if math.isinf(block_worst) or math.isinf(model_worst):
                difference = math.inf
            else:
                difference = model_worst - block_worst
            port_difference = (math.inf if worst_port is None else
                               abs(block[worst_port][index + 1] - model[worst_port][index + 1]))
            if side not in sides:
                verdict = "info"
            elif group.startswith("("):
                verdict = "except"
            elif abs(difference) <= bound:
                verdict = "PASS"
            else:
                verdict = "FAIL"
            rows.append((group, figure, len(ports), block_worst, model_worst, difference,
                         port_difference, worst_port, verdict))
            if verdict == "FAIL":
                problems.append(f"{label} {group} {figure}: model {model_worst:.1f} ps, routed level "
                                f"{block_worst:.1f} ps, {port_difference:.1f} ps apart at {worst_port}")
    found = {row[0] for row in rows if row[8] == "PASS" or row[8] == "FAIL"}
    for group in groups:
        if group not in found:
            problems.append(f"{label}: no constrained port in group {group}")
    return rows, problems


def print_rows(label, rows):
    print(f"  {label}")
    print(f"    {'group':12} {'figure':8} {'ports':>5} {'routed':>9} {'model':>9} {'diff':>7} "
          f"{'port diff':>9}  worst port")
    for group, figure, count, block_worst, model_worst, difference, port_difference, port, verdict in rows:
        print(f"    {group:12} {figure:8} {count:5d} {block_worst:9.1f} {model_worst:9.1f} {difference:7.1f} "
              f"{port_difference:9.1f}  {port or '-'}  {verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--dir", required=True, help="hand-off folder of the level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of a mode, with {mode} for its name")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                        help="the kit's Liberty of a corner, separated by blanks")
    parser.add_argument("--partition-lib", default="",
                        help="partition Liberty under the level, with {mode} and {corner}")
    parser.add_argument("--partition-mode", action="append", default=[], metavar="MODE=PARTITION_MODE")
    parser.add_argument("--groups", nargs="*", default=[], help="port groups that must be timed")
    parser.add_argument("--judge", action="append", default=[], metavar="CORNER=SIDES",
                        help="sides judged at a corner, such as SS=max or FF=min,max")
    parser.add_argument("--bound", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    kit = dict(entry.split("=", 1) for entry in args.libs)
    partition_mode = dict(entry.split("=", 1) for entry in args.partition_mode)
    judged = {corner: sides.split(",") for corner, sides in (entry.split("=", 1) for entry in args.judge)}
    problems = []
    try:
        libs = [os.path.join(args.dir, f"{args.level}_{mode}_{name}.lib")
                for mode in args.modes for name in CORNER_FILES.values()]
        ports, pin_problems = check_pins(args, libs)
        problems += pin_problems
        for path in (args.spef, *(args.sdc.format(mode=mode) for mode in args.modes)):
            read(path)
        missing = [corner for corner in args.corners if corner not in kit]
        if missing:
            raise CheckError(f"no kit Liberty given for {missing}")
    except CheckError as error:
        print(f"FAIL  {args.level}: {error}")
        return 1

    wrapper = os.path.join(args.work, f"{args.level}_model.v")
    write_wrapper(wrapper, args.level, ports)

    # Two sessions for each mode and corner
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            under = []
            if args.partition_lib:
                under = [args.partition_lib.format(mode=partition_mode.get(mode, mode),
                                                   corner=CORNER_FILES[corner])]
            model_lib = os.path.join(args.dir, f"{args.level}_{mode}_{CORNER_FILES[corner]}.lib")
            common = {"HT_SDC": args.sdc.format(mode=mode)}
            sessions.append((name, "routed", dict(common, HT_LIBS=" ".join([kit[corner], *under]),
                                                  HT_NETLIST=args.netlist, HT_TOP=args.level,
                                                  HT_SPEF=args.spef)))
            sessions.append((name, "model", dict(common, HT_LIBS=" ".join([kit[corner], model_lib]),
                                                 HT_NETLIST=wrapper, HT_TOP=f"{args.level}_model",
                                                 HT_SPEF="")))
    for name, kind, environment in sessions:
        environment["HT_OUT"] = os.path.join(args.work, f"{name}_{kind}.txt")
        if os.path.exists(environment["HT_OUT"]):
            os.remove(environment["HT_OUT"])

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(lambda session: run_session(
            args.timer, session[2], os.path.join(args.work, f"{session[0]}_{session[1]}.log")), sessions))

    print(f"Boundary slack in ps, model minus routed level, bound {args.bound:g} ps on each group's worst")
    sides = ", ".join(f"{corner} {'/'.join(names)}" for corner, names in sorted(judged.items())) or "all"
    print(f"  judged sides: {sides};"
          " a port under a path exception stands alone, in parentheses, and is not judged")
    for index in range(0, len(sessions), 2):
        name = sessions[index][0]
        label = f"{args.level} {name}"
        try:
            for offset in (0, 1):
                if codes[index + offset] != 0:
                    raise CheckError(f"{sessions[index + offset][1]} session failed, see "
                                     f"{os.path.join(args.work, name + '_' + sessions[index + offset][1] + '.log')}")
            block = read_slacks(sessions[index][2]["HT_OUT"])
            model = read_slacks(sessions[index + 1][2]["HT_OUT"])
        except CheckError as error:
            problems.append(f"{label}: {error}")
            print(f"  {label}: {error}")
            continue
        excepted = exception_ports(sessions[index][2]["HT_SDC"], block)
        rows, found = compare(label, block, model, args.groups, args.bound,
                              judged.get(name.rsplit("_", 1)[1], ["max", "min"]), excepted)
        print_rows(label, rows)
        problems += found

    print()
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1
    print(f"PASS  {args.level}: every port group within {args.bound:g} ps in {len(sessions) // 2} "
          f"pairs of mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
