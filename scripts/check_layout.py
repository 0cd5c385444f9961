#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_layout.py   Gate on the routed layout of one level
# ---------------------------------------------------------------------------
"""Usage: scripts/check_layout.py LEVEL --stage DIR --power-netlist FILE [options]

DIR is the last routed stage's folder, with LEVEL.def, metrics.txt,
check_setup.txt and sdc_read.txt.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

# Router markers and negative slack may stand open while the pending list
# has a row for them, by the key of the sign-off check they fall under. Every
# other item fails whatever the list holds.
SCENE_CORNERS = {"slow": "SS", "fast": "FF"}
METRIC = re.compile(r"^(\S+)\s+(slow|fast)\s+(setup|hold)\s+wns\s+(\S+)\s+tns\s+(\S+)\s*$")
MARKERS = re.compile(r"^(\S+)\s+listed_router_markers\s+(\d+)(?:\s+antenna_violations\s+(\d+))?")


class Gate:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0
        self.open = 0

    def listed(self, key):
        return [pattern for pattern in self.pending if fnmatch.fnmatchcase(key, pattern)]

    def item(self, name, key, faults, detail, problems=(), may_stand=False):
        """One item: passes with no fault, stands open where pending lists its key."""
        problems = list(problems)
        rows = self.listed(key) if faults and may_stand else []
        if not faults:
            word = "PASS"
        elif rows:
            word = "OPEN"
            self.open += 1
            detail += f", listed as {rows[0]}"
        else:
            word = "FAIL"
            self.failures += 1
        print(f"{word:4}  {name:20} {detail}")
        for problem in problems[:20]:
            print(f"      {problem}")
        if len(problems) > 20:
            print(f"      ... and {len(problems) - 20} more")

    def broken(self, name, reason):
        """An item that could not be judged, which no pending row covers."""
        self.failures += 1
        print(f"FAIL  {name:20} {reason}")


def pending_keys(path):
    if not os.path.isfile(path):
        raise layout.LayoutError(f"{path}: no such file")
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def report_lines(path):
    if not os.path.isfile(path):
        raise layout.LayoutError(f"{path}: report missing")
    with open(path) as handle:
        return [line.rstrip() for line in handle if line.strip()]


# ---------------------------------------------------------------------------
# Items
# ---------------------------------------------------------------------------
def check_reports(gate, stage):
    for name, file_name, check, what in (
            ("unconstrained", "check_setup.txt", "constrained", "timing setup"),
            ("constraint matches", "sdc_read.txt", "sdc", "constraint read")):
        try:
            lines = report_lines(os.path.join(stage, file_name))
        except layout.LayoutError as error:
            gate.broken(name, str(error))
            continue
        gate.item(name, f"{gate.level}:{check}:{name.replace(' ', '_')}", bool(lines),
                  f"{len(lines)} lines in the {what} report {file_name}", lines)


def check_macros(gate, design, masters):
    blocks = []
    problems = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise layout.LayoutError(f"no LEF for {component.master}")
        if master.is_block:
            blocks.append((component, master))
    if not blocks:
        gate.broken("macros", "no macro or partition in the layout")
        return
    if not design.rows:
        gate.broken("macros", "the layout has no rows, so no grid")
        return
    origin_x = min(row[2] for row in design.rows)
    origin_y = min(row[3] for row in design.rows)
    steps = {round(float(row[5][row[5].index("STEP") + 1]) / design.units, 6)
             for row in design.rows if "STEP" in row[5]}
    heights = sorted({round(row[3], 6) for row in design.rows})
    site = min(steps) if steps else None
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=None)
    if not site or not row_height:
        gate.broken("macros", "site width or row height not found in the rows")
        return

    def off_grid(value, origin, step):
        units = (value - origin) / step
        return abs(units - round(units)) > 1e-6

    boxes = []
    for component, master in blocks:
        label = f"{component.name} ({component.master})"
        if component.status not in ("PLACED", "FIXED"):
            problems.append(f"{label} is {component.status}")
            continue
        box = layout.placed_box(component, master)
        area = master.width * master.height
        if layout.box_area_inside(box, design.die) < area - 1e-6:
            problems.append(f"{label} at ({box[0]:.3f}, {box[1]:.3f}) lies partly outside the die")
        if off_grid(box[0], origin_x, site) or off_grid(box[1], origin_y, row_height):
            problems.append(f"{label} at ({box[0]:.3f}, {box[1]:.3f}) is off the {site} by {row_height:.3f} um "
                            f"grid from ({origin_x:.3f}, {origin_y:.3f})")
        for other, other_box in boxes:
            if box[0] < other_box[2] - 1e-6 and box[2] > other_box[0] + 1e-6 and \
               box[1] < other_box[3] - 1e-6 and box[3] > other_box[1] + 1e-6:
                problems.append(f"{label} overlaps {other}")
        boxes.append((component.name, box))
    gate.item("macros", f"{gate.level}:placement:macros", bool(problems),
              f"{len(blocks)} macros and partitions, {len(problems)} illegal", problems)


def check_supplies(gate, netlist_path, masters, supply_nets):
    modules = layout.read_netlist(netlist_path)
    if gate.level not in modules:
        raise layout.LayoutError(f"{netlist_path} has no module {gate.level}")
    module = modules[gate.level]
    problems = []
    pins = 0
    for instance in module.instances.values():
        master = masters.get(instance.master)
        if master is None:
            raise layout.LayoutError(f"{netlist_path}: no LEF for {instance.master}")
        for pin in master.pins.values():
            if pin.use not in ("POWER", "GROUND"):
                continue
            pins += 1
            bits = instance.pins.get(pin.name)
            if not bits:
                problems.append(f"{instance.name}/{pin.name} ({instance.master}) is unconnected")
            elif bits[0] not in supply_nets:
                problems.append(f"{instance.name}/{pin.name} ({instance.master}) is on {bits[0]}, not a supply")
    if not pins:
        gate.broken("supply pins", f"no supply pin found in {netlist_path}")
        return
    gate.item("supply pins", f"{gate.level}:grid:supply_pins", bool(problems),
              f"{pins} supply pins of {len(module.instances)} instances, {len(problems)} unconnected", problems)


def check_routes(gate, design):
    unrouted = []
    for name, connections in design.nets.items():
        if len(connections) >= 2 and name not in design.routed_layers:
            unrouted.append(f"{name}: {len(connections)} pins, no wire")
    gate.item("unrouted nets", f"{gate.level}:routing:unrouted", bool(unrouted),
              f"{len(unrouted)} of {len(design.nets)} nets without wires", unrouted)


def check_metrics(gate, path, mode):
    lines = report_lines(path)
    labels = []
    figures = {}
    markers = {}
    antennas = {}
    for line in lines:
        match = METRIC.match(line)
        if match:
            label, scene, check, wns, tns = match.groups()
            if label not in labels:
                labels.append(label)
            figures[(label, scene, check)] = (float(wns), float(tns))
            continue
        match = MARKERS.match(line)
        if match:
            markers[match.group(1)] = int(match.group(2))
            if match.group(3) is not None:
                antennas[match.group(1)] = int(match.group(3))
    if not labels:
        raise layout.LayoutError(f"{path}: no slack figures")
    label = labels[-1]
    if label not in markers:
        gate.broken("router markers", f"{path} gives no marker count for '{label}'")
    else:
        count = markers[label]
        gate.item("router markers", f"{gate.level}:routing:markers", count > 0,
                  f"{count} markers listed by the router ({label})", may_stand=True)
    if label not in antennas:
        gate.broken("antennas", f"{path} gives no antenna count for '{label}'")
    else:
        count = antennas[label]
        gate.item("antennas", f"{gate.level}:antenna:violations", count > 0,
                  f"{count} antenna violations ({label})", may_stand=True)
    for scene, corner in SCENE_CORNERS.items():
        for check in ("setup", "hold"):
            figure = figures.get((label, scene, check))
            name = f"{check} {corner}"
            if figure is None:
                gate.broken(name, f"{path} gives no {scene} {check} slack for '{label}'")
                continue
            wns, tns = figure
            gate.item(name, f"{gate.level}:slack:{check}/{mode}/{corner}", wns < 0,
                      f"WNS {wns:.1f} ps, TNS {tns:.1f} ps in {mode} ({label})", may_stand=True)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Gate on the routed layout of one level.")
    parser.add_argument("level")
    parser.add_argument("--stage", required=True, help="last routed stage's folder")
    parser.add_argument("--power-netlist", required=True, help="final netlist with supply pins")
    parser.add_argument("--mode", default="full_window", help="mode of the flow's constraints")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        gate = Gate(arguments.level, pending_keys(arguments.pending))
        masters, _ = layout.read_lefs(layout.kit_lefs() + arguments.lef)
    except (layout.LayoutError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    stage = arguments.stage
    print(f"Routed layout of {arguments.level} in {stage}")
    print()

    check_reports(gate, stage)
    try:
        design = layout.read_def(os.path.join(stage, f"{arguments.level}.def"))
        check_macros(gate, design, masters)
        check_routes(gate, design)
    except (layout.LayoutError, OSError, ValueError, IndexError) as error:
        gate.broken("layout", str(error))
        design = None
    try:
        supplies = set(design.special_wires) if design is not None else set()
        if not supplies:
            raise layout.LayoutError("the layout has no supply nets")
        check_supplies(gate, arguments.power_netlist, masters, supplies)
    except (layout.LayoutError, OSError, ValueError) as error:
        gate.broken("supply pins", str(error))
    try:
        check_metrics(gate, os.path.join(stage, "metrics.txt"), arguments.mode)
    except (layout.LayoutError, OSError, ValueError) as error:
        gate.broken("metrics", str(error))

    print()
    if gate.failures:
        print(f"FAIL  {gate.failures} items failed, {gate.open} open on the pending list")
        return 1
    print(f"PASS  {gate.open} items open on the pending list, the rest clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
