#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_layout.py   Gate on the routed layout of one level
# ---------------------------------------------------------------------------
"""Usage: scripts/check_layout.py LEVEL --stage DIR --power-netlist FILE [--lef EXTRA.lef]
                               [--pending FILE]

DIR is the last routed stage's folder, with LEVEL.def, check_setup.txt and
sdc_read.txt. Router markers, antennas and slack of the same stage are
judged by flow/route.mk against the pending list. An untimed endpoint is
excused only by a pending row layout_LEVEL_unconstrained/ENDPOINT that names
it exactly.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

# Sections of the timing setup report that leave paths untimed. The others,
# such as ports bounded by set_max_delay alone, are printed as notes.
SETUP_HEADER = re.compile(r"^Warning: There (?:are|is) (\d+) (.*?)\.?$")
UNTIMED = re.compile(r"unconstrained endpoint|no clock|combinational loop")

# Lines of the constraint read that judge no constraint. With several scenes
# the timer says which one a command without a scene takes. Every other line
# counts as a constraint that matched nothing.
READ_NOTES = re.compile(r"has several scenes")


class Gate:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def item(self, name, faults, detail, problems=()):
        problems = list(problems)
        word = "FAIL" if faults else "PASS"
        if faults:
            self.failures += 1
        print(f"{word:4}  {name:20} {detail}")
        for problem in problems[:20]:
            print(f"      {problem}")
        if len(problems) > 20:
            print(f"      ... and {len(problems) - 20} more")

    def broken(self, name, reason):
        """An item that could not be judged."""
        self.failures += 1
        print(f"FAIL  {name:20} {reason}")


def report_lines(path):
    if not os.path.isfile(path):
        raise layout.LayoutError(f"{path}: report missing")
    with open(path) as handle:
        return [line.rstrip() for line in handle if line.strip()]


# ---------------------------------------------------------------------------
# Items
# ---------------------------------------------------------------------------
def pending_endpoints(path, level):
    """Untimed endpoints that the pending list names for this level."""
    prefix = f"layout_{level}_unconstrained/"
    names = set()
    if not os.path.isfile(path):
        raise layout.LayoutError(f"{path}: pending list missing")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].startswith(prefix):
                names.add(fields[0][len(prefix):])
    return names


def unread_input(design, name):
    """An input port whose net reaches nothing but the port itself."""
    port = design.ports.get(name) if design is not None else None
    if port is None or port.direction != "INPUT":
        return False
    connections = design.nets.get(port.net, [])
    return all(owner == "PIN" for owner, _ in connections)


def check_setup_report(gate, path, design, listed):
    lines = report_lines(path)
    sections = []
    for line in lines:
        header = SETUP_HEADER.match(line)
        if header:
            sections.append((header.group(2), int(header.group(1)), []))
        elif line.startswith(" ") and sections:
            sections[-1][2].extend(line.split())
        else:
            raise layout.LayoutError(f"{path}: unread line '{line}'")
    faults = []
    excused = []
    notes = []
    reported = set()
    for text, count, items in sections:
        if len(items) != count:
            raise layout.LayoutError(f"{path}: '{text}' lists {len(items)} of {count}")
        for item in items:
            if not UNTIMED.search(text):
                notes.append(f"{text}: {item}")
                continue
            reported.add(item)
            # An input port that drives nothing is an unread input, which
            # sign-off's structure check judges; it has no path to time.
            if "endpoint" in text and unread_input(design, item):
                notes.append(f"{text}: {item} is an input port with no load")
            elif item in listed:
                excused.append(f"{text}: {item}, listed under layout_{gate.level}_unconstrained/{item}")
            else:
                faults.append(f"{text}: {item}")
    faults.extend(f"pending row layout_{gate.level}_unconstrained/{name} names no untimed endpoint"
                  for name in sorted(listed - reported))
    gate.item("unconstrained", bool(faults),
              f"{len(faults)} untimed endpoints or loops in {os.path.basename(path)}, "
              f"{len(excused)} listed as pending", faults)
    for line in excused:
        print(f"      open: {line}")
    for note in notes:
        print(f"      note: {note}")


def check_sdc_report(gate, path):
    lines = report_lines(path)
    faults = [line for line in lines if not READ_NOTES.search(line)]
    gate.item("constraint matches", bool(faults),
              f"{len(faults)} of {len(lines)} lines of the constraint read name something unmatched", faults)
    for note in sorted(set(lines) - set(faults)):
        print(f"      note: {note}")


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
    gate.item("macros", bool(problems),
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
    gate.item("supply pins", bool(problems),
              f"{pins} supply pins of {len(module.instances)} instances, {len(problems)} unconnected", problems)


def check_routes(gate, design):
    unrouted = []
    for name, connections in design.nets.items():
        if len(connections) >= 2 and name not in design.routed_layers:
            unrouted.append(f"{name}: {len(connections)} pins, no wire")
    gate.item("unrouted nets", bool(unrouted),
              f"{len(unrouted)} of {len(design.nets)} nets without wires", unrouted)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Gate on the routed layout of one level.")
    parser.add_argument("level")
    parser.add_argument("--stage", required=True, help="last routed stage's folder")
    parser.add_argument("--power-netlist", required=True, help="final netlist with supply pins")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    gate = Gate(arguments.level)
    try:
        masters, _ = layout.read_lefs(layout.kit_lefs() + arguments.lef)
    except (layout.LayoutError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    stage = arguments.stage
    print(f"Routed layout of {arguments.level} in {stage}")
    print()

    try:
        design = layout.read_def(os.path.join(stage, f"{arguments.level}.def"))
    except (layout.LayoutError, OSError, ValueError, IndexError) as error:
        gate.broken("layout", str(error))
        design = None
    try:
        listed = pending_endpoints(arguments.pending, arguments.level)
        if design is None:
            raise layout.LayoutError("no layout to tell unread inputs from endpoints")
        check_setup_report(gate, os.path.join(stage, "check_setup.txt"), design, listed)
    except layout.LayoutError as error:
        gate.broken("unconstrained", str(error))
    try:
        check_sdc_report(gate, os.path.join(stage, "sdc_read.txt"))
    except layout.LayoutError as error:
        gate.broken("constraint matches", str(error))
    if design is not None:
        try:
            check_macros(gate, design, masters)
            check_routes(gate, design)
        except (layout.LayoutError, OSError, ValueError, IndexError) as error:
            gate.broken("layout", str(error))
    try:
        supplies = set(design.special_wires) if design is not None else set()
        if not supplies:
            raise layout.LayoutError("the layout has no supply nets")
        check_supplies(gate, arguments.power_netlist, masters, supplies)
    except (layout.LayoutError, OSError, ValueError) as error:
        gate.broken("supply pins", str(error))

    print()
    if gate.failures:
        print(f"FAIL  {gate.failures} items failed")
        return 1
    print("PASS  constraints, macros, supplies and routes of the routed layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
