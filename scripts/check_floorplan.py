#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py   Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------
"""Usage: scripts/check_floorplan.py LEVEL PLACED.def [--settings FILE] [--lef EXTRA.lef]"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# The floorplan starts at 62% of the core. Placement swaps the flops for
# scan flops and adds port and repair buffers before the tree, which took
# the top's cell area 18.2% above its synthesized netlist (SR36, from 62.5%
# at the start to 76.2% placed), so a placed design may lie up to 15 points
# above 62%. One more than 3 points below it means a core that was made too
# large.
START_UTILIZATION = 62.0
UTILIZATION_BELOW = 3.0
UTILIZATION_ABOVE = 15.0

# The top's core is the L that its synthesized netlists fill to 62%, on a
# grid whose steps move the figure by about half a point.
START_TOLERANCE = 1.0

ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.05
NOTCH_SHARE = (0.20, 0.30)
TOP_ROUTING_LAYER = "M7"
CHAIN_FLOPS = 1000
TOLERANCE = 0.05

# Which edge each group of ports lies on, by name, at the top.
TOP_PIN_SIDES = [
    (r"^(disp|cmt)_", {"north"}),
    (r"^wb_", {"notch_south", "notch_west"}),
    (r"^(ld|st)_", {"south"}),
    (r"^(axi|pwr|scan|test)_|^(core|ctl)_(clk|rst_n)$", {"west"}),
]

# Pins keep this far from every corner of the die, where the pins of two
# edges would meet. A pin on a notch edge stands clear of the notch, which the
# router counts as an obstruction: its centre lies more than half a pin
# length (0.2 um) and the largest end-of-line keep-out (0.05 um) inside.
PIN_CORNER_CLEARANCE = 2.0
NOTCH_PIN_DEPTH = 0.25

# The partition's pins face the ROB region, whose lower boundary lies at
# y = 45 um, on the 8.64 um floorplan grid at 43.2 um.
PARTITION_PIN_SIDE = "east"
PARTITION_PIN_LOW_Y = 43.2

SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Report:
    """Rule results. A failed rule whose key floorplan_LEVEL_RULE (spaces as
    underscores) stands in the pending list is shown as OPEN and does not
    fail the check."""

    def __init__(self, level="", pending=()):
        self.failures = 0
        self.open = 0
        self.level = level
        self.pending = set(pending)

    def rule(self, name, passed, detail, problems=()):
        key = f"floorplan_{self.level}_{name.replace(' ', '_')}"
        listed = not passed and key in self.pending
        word = "PASS" if passed else "OPEN" if listed else "FAIL"
        print(f"{word:4}  {name:24} {detail}")
        if listed:
            print(f"      listed under {key}")
        for problem in list(problems)[:20]:
            print(f"      {problem}")
        if len(problems) > 20:
            print(f"      ... and {len(problems) - 20} more")
        if listed:
            self.open += 1
        elif not passed:
            self.failures += 1


def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
def edges_of(points):
    """Each die edge with the direction its outside faces."""
    signed = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    turn = 1 if signed > 0 else -1
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        dx, dy = x2 - x1, y2 - y1
        normal = (turn * dy, -turn * dx)
        if abs(normal[0]) < 1e-9:
            facing = "north" if normal[1] > 0 else "south"
        else:
            facing = "east" if normal[0] > 0 else "west"
        edges.append({"from": (x1, y1), "to": (x2, y2), "facing": facing})
    # An inner edge is named by the side of the notch it forms: the edge that
    # faces east into the notch is the notch's west side.
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    for facing, coordinate, pick in (("north", 1, max), ("east", 0, max), ("south", 1, min), ("west", 0, min)):
        same = [edge for edge in edges if edge["facing"] == facing]
        outer = pick(edge["from"][coordinate] for edge in same)
        for edge in same:
            inner = abs(edge["from"][coordinate] - outer) > 1e-6
            edge["name"] = f"notch_{opposite[facing]}" if inner else facing
    return edges


def edge_of_point(edges, x, y):
    best = None
    for edge in edges:
        (x1, y1), (x2, y2) = edge["from"], edge["to"]
        if x1 == x2:
            distance = abs(x - x1) if min(y1, y2) - TOLERANCE <= y <= max(y1, y2) + TOLERANCE else math.inf
        else:
            distance = abs(y - y1) if min(x1, x2) - TOLERANCE <= x <= max(x1, x2) + TOLERANCE else math.inf
        if best is None or distance < best[0]:
            best = (distance, edge)
    if best is None or best[0] > 0.5:
        return None
    return best[1]


def check_outline(report, level, design):
    points = design.die
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if level != "shehnai_rob":
        report.rule("outline", len(points) == 4, f"rectangle {width:.3f} x {height:.3f} um")
        return
    ratio = width / height
    box_area = width * height
    notch = box_area - layout.polygon_area(points)
    corner_free = not layout.inside_polygon(max(xs) - 0.01, max(ys) - 0.01, points)
    problems = []
    if len(points) != 6:
        problems.append(f"{len(points)} corners, an L has 6")
    if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE:
        problems.append(f"bounding box {ratio:.3f}:1, target {ASPECT_RATIO}:1")
    if not corner_free:
        problems.append("the northeast corner is not notched")
    if not NOTCH_SHARE[0] <= notch / box_area <= NOTCH_SHARE[1]:
        problems.append(f"notch is {100 * notch / box_area:.1f}% of the box, a quarter is wanted")
    report.rule("outline", not problems,
                f"L of {width:.3f} x {height:.3f} um, {ratio:.3f}:1, notch {100 * notch / box_area:.1f}% of the box",
                problems)


# ---------------------------------------------------------------------------
# Utilization and keep-outs
# ---------------------------------------------------------------------------
def core_polygon(settings):
    outline = [float(value) for value in layout.tcl_list(settings["CORE_OUTLINE"])]
    margin = [float(value) for value in layout.tcl_list(settings["CORE_MARGIN"])]
    offset_x, offset_y = margin[2], margin[0]
    return [(outline[index] + offset_x, outline[index + 1] + offset_y) for index in range(0, len(outline), 2)]


def is_filler(master):
    return master.kind.startswith("CORE SPACER") or master.name.startswith(("FILLER", "DECAP"))


def check_area(report, design, masters, core):
    core_area = layout.polygon_area(core)
    cell_area = 0.0
    macro_area = 0.0
    outside = []
    for component in design.components.values():
        master = masters[component.master]
        if is_filler(master):
            continue
        box = layout.placed_box(component, master)
        area = master.width * master.height
        inside = layout.box_area_inside(box, core)
        if inside < area - 1e-6:
            outside.append(f"{component.name} ({component.master}) at ({box[0]:.3f}, {box[1]:.3f}) "
                           f"lies {area - inside:.3f} um2 outside the core")
        if master.is_block:
            macro_area += inside
        else:
            cell_area += inside
    utilization = 100 * (cell_area + macro_area) / core_area
    low = START_UTILIZATION - UTILIZATION_BELOW
    high = START_UTILIZATION + UTILIZATION_ABOVE
    report.rule("utilization", low <= utilization <= high,
                f"{utilization:.1f}% of {core_area:.1f} um2 (cells {cell_area:.1f}, macros {macro_area:.1f}), "
                f"allowed {low:.0f} to {high:.0f}%")
    report.rule("inside core", not outside, f"{len(outside)} instances beyond the core", outside)


def check_start(report, design, masters, synth, margin, core):
    """Starting utilization of the synthesized netlists, and the die that it gives."""
    import outline
    top_cells, top_macros = outline.measured_area(synth[0], masters, "rob_upper")
    part_cells, part_macros = outline.measured_area(synth[1], masters, "rob_upper")
    total = top_cells + top_macros + part_cells + part_macros
    core_area = layout.polygon_area(core)
    utilization = 100 * total / core_area
    report.rule("start utilization", abs(utilization - START_UTILIZATION) <= START_TOLERANCE,
                f"{utilization:.1f}% of {core_area:.1f} um2 by the synthesized cells and macros "
                f"({total:.1f} um2), target {START_UTILIZATION:.0f}% within {START_TOLERANCE}")
    cores = sorted(outline.l_cores(margin),
                   key=lambda core: (abs(100 * total / core["area"] - START_UTILIZATION),
                                     abs(core["ratio"] - ASPECT_RATIO)))
    north, south, west, east = margin
    best = cores[0]
    wanted = [(0, 0), (best["width"] + west + east, 0),
              (best["width"] + west + east, best["notch_y"] + north + south),
              (best["notch_x"] + west + east, best["notch_y"] + north + south),
              (best["notch_x"] + west + east, best["height"] + north + south),
              (0, best["height"] + north + south)]
    same = len(design.die) == 6 and all(
        any(abs(x - wx) < 1e-3 and abs(y - wy) < 1e-3 for x, y in design.die) for wx, wy in wanted)
    report.rule("frozen outline", same,
                f"die {best['width'] + west + east:.3f} x {best['height'] + north + south:.3f} um with the notch "
                f"east of {best['notch_x']:.3f} and north of {best['notch_y']:.3f} um in the core is the outline "
                f"that {START_UTILIZATION:.0f}% gives",
                [] if same else [f"die corners {sorted(design.die)}, wanted {sorted(wanted)}"])


def check_keepouts(report, design, masters, halo):
    macros = []
    cells = []
    for component in design.components.values():
        master = masters[component.master]
        box = layout.placed_box(component, master)
        if master.is_block:
            macros.append((component, box))
        elif not is_filler(master) and component.status != "UNPLACED":
            cells.append((component, box))
    if not macros:
        report.rule("keep-outs", False, "no macro found, so no halo can be judged")
        return
    intrusions = []
    step = 20.0
    buckets = defaultdict(list)
    for component, box in cells:
        for column in range(int(box[0] // step), int(box[2] // step) + 1):
            for row in range(int(box[1] // step), int(box[3] // step) + 1):
                buckets[(column, row)].append((component, box))
    for macro, box in macros:
        keep = (box[0] - halo[0] + TOLERANCE, box[1] - halo[1] + TOLERANCE,
                box[2] + halo[0] - TOLERANCE, box[3] + halo[1] - TOLERANCE)
        seen = set()
        for column in range(int(keep[0] // step), int(keep[2] // step) + 1):
            for row in range(int(keep[1] // step), int(keep[3] // step) + 1):
                for component, cell in buckets.get((column, row), []):
                    if component.name in seen:
                        continue
                    if cell[0] < keep[2] and cell[2] > keep[0] and cell[1] < keep[3] and cell[3] > keep[1]:
                        seen.add(component.name)
                        within = cell[0] < box[2] and cell[2] > box[0] and cell[1] < box[3] and cell[3] > box[1]
                        place = "overlaps" if within else "lies in the halo of"
                        intrusions.append(f"{component.name} ({component.master}) at ({cell[0]:.3f}, {cell[1]:.3f}) "
                                          f"{place} {macro.name}")
        for other, other_box in macros:
            if other is macro:
                continue
            if box[0] < other_box[2] - TOLERANCE and box[2] > other_box[0] + TOLERANCE and \
               box[1] < other_box[3] - TOLERANCE and box[3] > other_box[1] + TOLERANCE:
                intrusions.append(f"{macro.name} overlaps {other.name}")
    report.rule("keep-outs", not intrusions,
                f"{len(macros)} macros with a {halo[0]:.3f} x {halo[1]:.3f} um halo, {len(intrusions)} intrusions",
                intrusions)


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
def check_pins(report, level, design):
    edges = edges_of(design.die)
    problems = []
    counted = defaultdict(int)
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        if port.x is None:
            problems.append(f"{port.name} is not placed")
            continue
        edge = edge_of_point(edges, port.x, port.y)
        if edge is None:
            problems.append(f"{port.name} at ({port.x:.3f}, {port.y:.3f}) lies on no die edge")
            continue
        corner = min(math.hypot(port.x - x, port.y - y) for x, y in design.die)
        if corner < PIN_CORNER_CLEARANCE:
            problems.append(f"{port.name} at ({port.x:.3f}, {port.y:.3f}) lies {corner:.3f} um from a corner "
                            f"of the die, at least {PIN_CORNER_CLEARANCE} wanted")
        if edge["name"].startswith("notch"):
            (x1, y1), (x2, y2) = edge["from"], edge["to"]
            depth = abs(port.x - x1) if x1 == x2 else abs(port.y - y1)
            if depth <= NOTCH_PIN_DEPTH:
                problems.append(f"{port.name} at ({port.x:.3f}, {port.y:.3f}) touches the notch: its centre "
                                f"lies {depth:.3f} um inside, over {NOTCH_PIN_DEPTH} wanted")
        if level == "shehnai_rob":
            wanted = None
            for pattern, sides in TOP_PIN_SIDES:
                if re.search(pattern, port.name):
                    wanted = sides
                    break
            if wanted is None:
                problems.append(f"{port.name} belongs to no interface group")
            elif edge["name"] not in wanted:
                problems.append(f"{port.name} is on the {edge['name']} edge, wanted {' or '.join(sorted(wanted))}")
        else:
            if edge["name"] != PARTITION_PIN_SIDE or port.y < PARTITION_PIN_LOW_Y - TOLERANCE:
                problems.append(f"{port.name} at ({port.x:.3f}, {port.y:.3f}) on the {edge['name']} edge, "
                                f"wanted east at y >= {PARTITION_PIN_LOW_Y}")
        counted[edge["name"]] += 1
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counted.items()))
    report.rule("pin sides", not problems and bool(counted), f"{summary or 'no signal pins'}", problems)


# ---------------------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------------------
def pin_side(master):
    """The edge of the master, unplaced, that holds most signal pins."""
    sides = defaultdict(int)
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin.shapes:
            gaps = {"west": x1, "east": master.width - x2, "south": y1, "north": master.height - y2}
            side = min(gaps, key=gaps.get)
            if gaps[side] < 0.1:
                sides[side] += 1
    if not sides:
        return None
    return max(sides, key=sides.get)


def check_orientation(report, design, masters):
    """A macro's pins face the cells on the nets that it alone of the macros
    reaches. A bus shared by several macros, such as one store pipe's write
    data into its three store-data files, is placed between them and faces
    none of them, so it is left out."""
    connected = defaultdict(list)
    for net, connections in design.nets.items():
        if len(connections) > 64:
            continue
        names = [name for name, _ in connections if name != "PIN"]
        blocks = [name for name in names
                  if name in design.components and masters[design.components[name].master].is_block]
        if len(set(blocks)) != 1:
            continue
        connected[blocks[0]].extend(other for other in names if other != blocks[0])
    problems = []
    judged = 0
    for component in design.components.values():
        master = masters[component.master]
        if not master.is_block:
            continue
        side = pin_side(master)
        if side is None:
            problems.append(f"{component.name}: its LEF has no signal pin on an edge")
            continue
        middle = {"west": (0, master.height / 2), "east": (master.width, master.height / 2),
                  "south": (master.width / 2, 0), "north": (master.width / 2, master.height)}[side]
        box = layout.placed_box(component, master)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        face = layout.placed_point(component, master, *middle)
        normal = (face[0] - centre[0], face[1] - centre[1])
        logic = []
        for name in connected.get(component.name, []):
            other = design.components[name]
            other_master = masters[other.master]
            if other_master.is_block:
                continue
            other_box = layout.placed_box(other, other_master)
            logic.append(((other_box[0] + other_box[2]) / 2, (other_box[1] + other_box[3]) / 2))
        if not logic:
            problems.append(f"{component.name}: no placed cell is connected to its pins")
            continue
        judged += 1
        towards = (sum(x for x, _ in logic) / len(logic) - centre[0], sum(y for _, y in logic) / len(logic) - centre[1])
        if normal[0] * towards[0] + normal[1] * towards[1] <= 0:
            problems.append(f"{component.name} ({component.orient}): pins face ({normal[0]:+.1f}, {normal[1]:+.1f}), "
                            f"its {len(logic)} cells lie towards ({towards[0]:+.1f}, {towards[1]:+.1f})")
    report.rule("macro orientation", not problems and judged > 0,
                f"{judged} macros judged against the cells on their pins", problems)


# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
def check_layers(report, design, layers, settings):
    problems = []
    top = layers.index(TOP_ROUTING_LAYER)
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting is None:
        problems.append("the settings leave MAX_ROUTING_LAYER unset")
    elif setting not in layers or layers.index(setting) > top:
        problems.append(f"MAX_ROUTING_LAYER is {setting}")
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        if port.layer not in layers or layers.index(port.layer) > top:
            problems.append(f"port {port.name} is on {port.layer}")
    for net, used in design.routed_layers.items():
        above = [layer for layer in used if layer in layers and layers.index(layer) > top]
        if above:
            problems.append(f"net {net} is routed on {', '.join(sorted(above))}")
    routed = len(design.routed_layers)
    report.rule("routing layers", not problems,
                f"signals to {TOP_ROUTING_LAYER}: setting {setting}, {len(design.ports)} ports, {routed} routed nets",
                problems)


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.sinks = defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net, connections in design.nets.items():
            for name, pin in connections:
                if name == "PIN":
                    port = design.ports.get(pin)
                    direction = port.direction if port else "INPUT"
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                component = design.components.get(name)
                if component is None:
                    continue
                master = masters[component.master]
                lef_pin = master.pins.get(pin)
                direction = lef_pin.direction if lef_pin else "INPUT"
                self.net_of[(name, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def master_of(self, name):
        return self.masters[self.design.components[name].master]

    def output_net(self, name):
        for pin_name, pin in self.master_of(name).pins.items():
            if pin.direction == "OUTPUT" and (name, pin_name) in self.net_of:
                return self.net_of[(name, pin_name)]
        return None

    def clock_root(self, name, pin="CLK"):
        net = self.net_of.get((name, pin))
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            driver, driver_pin = self.driver[net]
            if driver == "PIN":
                return driver_pin
            master = self.master_of(driver)
            if CLOCK_GATE.match(master.name):
                net = self.net_of.get((driver, "CLK"))
            elif PASS_THROUGH.match(master.name):
                net = self.net_of.get((driver, "A"))
            else:
                return f"{driver}/{driver_pin}"
        return None


def trace_chain(netlist, start, block_pins):
    """The scan flops and partition crossings from a scan_in port onwards."""
    flops = []
    crossings = []
    net = netlist.design.ports[start].net
    through_clamp = False
    for _ in range(5000):
        following = None
        queue = [(net, 0)]
        seen = set()
        while queue and following is None:
            current, depth = queue.pop(0)
            if current in seen or depth > 12:
                continue
            seen.add(current)
            for name, pin in netlist.sinks.get(current, []):
                if name == "PIN":
                    if pin.startswith("scan_out"):
                        following = ("end", pin)
                        break
                    continue
                master = netlist.master_of(name)
                if SCAN_FLOP.match(master.name) and pin == "SI":
                    following = ("flop", name)
                    break
                if master.is_block and pin.startswith("scan_in"):
                    following = ("block", name, pin)
                    break
                if PASS_THROUGH.match(master.name) or (through_clamp and master.name.startswith("AND2")):
                    queue.append((netlist.output_net(name), depth + 1))
        if following is None:
            return flops, crossings, None
        if following[0] == "end":
            return flops, crossings, following[1]
        if following[0] == "flop":
            flops.append(following[1])
            net = netlist.output_net(following[1])
            through_clamp = False
        else:
            _, name, pin = following
            crossings.append(f"{name}/{pin}")
            index = pin[pin.index("["):] if "[" in pin else ""
            net = netlist.net_of.get((name, f"scan_out{index}"))
            through_clamp = True
    return flops, crossings, None


def check_scan(report, level, design, masters, settings):
    ports = sorted((name for name in design.ports if name.startswith("scan_in")),
                   key=lambda name: int(re.sub(r"\D", "", name) or 0))
    expected = 40 if level == "shehnai_rob" else 6
    problems = []
    if len(ports) != expected:
        problems.append(f"{len(ports)} scan_in ports, the plan has {expected}")
    chains_setting = settings.get("SCAN_CHAINS")
    if chains_setting is None:
        problems.append("the settings leave SCAN_CHAINS unset")
    planned = {}
    if chains_setting is not None:
        for entry in layout.tcl_list(chains_setting):
            clock, first, count = layout.tcl_list(entry)[:3]
            for index in range(int(first), int(first) + int(count)):
                planned[index] = clock
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component.master)}
    chained = set()
    longest = 0
    for port in ports:
        flops, crossings, end = trace_chain(netlist, port, ())
        index = port[port.index("["):] if "[" in port else ""
        if end is None:
            passed = f" and {', '.join(crossings)}" if crossings else ""
            problems.append(f"{port} reaches no scan output after {len(flops)} flops{passed}")
            continue
        if end != f"scan_out{index}":
            problems.append(f"{port} ends at {end}")
        longest = max(longest, len(flops))
        chained.update(flops)
        if len(flops) > CHAIN_FLOPS:
            problems.append(f"{port}: {len(flops)} flops, at most {CHAIN_FLOPS}")
        roots = {netlist.clock_root(flop) for flop in flops}
        number = int(re.sub(r"\D", "", port) or 0)
        if flops and number not in planned:
            problems.append(f"{port}: SCAN_CHAINS plans no chain {number}")
        elif flops and roots != {planned[number]}:
            problems.append(f"{port}: flops on {', '.join(sorted(str(root) for root in roots))}, "
                            f"SCAN_CHAINS plans {planned[number]}")
        if len(roots) > 1:
            problems.append(f"{port}: flops on clocks {', '.join(sorted(str(root) for root in roots))}")
        if None in roots:
            problems.append(f"{port}: a flop's clock leads to no port")
        if crossings and flops:
            problems.append(f"{port}: top flops and partition chain {', '.join(crossings)} share one chain")
        if level == "shehnai_rob" and not crossings and not flops:
            problems.append(f"{port}: an empty chain")
    unchained = scan_flops - chained
    if not scan_flops:
        problems.append("the design has no scan flops")
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    report.rule("scan chains", not problems,
                f"{len(ports)} chains, {len(chained)} of {len(scan_flops)} scan flops chained, longest {longest}, "
                f"setting SCAN_CHAINS {chains_setting}", problems)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
SETTINGS = ["CORE_OUTLINE", "CORE_MARGIN", "MACRO_HALO", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "BLOCK_VIEWS"]


def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets.")
    parser.add_argument("level", choices=["shehnai_rob", "rob_upper"])
    parser.add_argument("placed_def")
    parser.add_argument("--settings", help="flow settings (default flow/config_LEVEL.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--synth", nargs=2, metavar=("TOP.v", "PARTITION.v"),
                        help="synthesized netlists, whose area sets the top's outline")
    parser.add_argument("--pending", default="signoff/pending", help="list of known misses")
    arguments = parser.parse_args()

    try:
        report = Report(arguments.level, read_pending(arguments.pending))
    except OSError as error:
        print(f"FAIL  input                    {error}")
        print("FLOORPLAN CHECK FAILED")
        return 1
    try:
        settings_path = arguments.settings or f"flow/config_{arguments.level}.tcl"
        settings = layout.read_settings(settings_path, SETTINGS)
        missing = [name for name in ("CORE_OUTLINE", "CORE_MARGIN", "MACRO_HALO") if name not in settings]
        if missing:
            raise layout.LayoutError(f"{settings_path} leaves {', '.join(missing)} unset")
        lefs = layout.kit_lefs() + arguments.lef
        for view in layout.tcl_list(settings.get("BLOCK_VIEWS", "")):
            lefs.append(f"{view}.lef")
        masters, layers = layout.read_lefs(lefs)
        design = layout.read_def(arguments.placed_def)
        unknown = sorted({component.master for component in design.components.values()} - set(masters))
        if unknown:
            raise layout.LayoutError(f"no LEF for {', '.join(unknown[:5])}")
        if design.name != arguments.level:
            raise layout.LayoutError(f"{arguments.placed_def} holds {design.name}, not {arguments.level}")
        placed = [c for c in design.components.values() if c.status not in ("PLACED", "FIXED")]
        if placed:
            raise layout.LayoutError(f"{len(placed)} instances are not placed, such as {placed[0].name}")
    except (layout.LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  input                    {error}")
        print("FLOORPLAN CHECK FAILED")
        return 1

    print(f"{design.name}: {len(design.components)} instances, {len(design.ports)} ports, from {arguments.placed_def}")
    halo = [float(value) for value in layout.tcl_list(settings["MACRO_HALO"])]
    check_outline(report, arguments.level, design)
    if arguments.level == "shehnai_rob":
        if not arguments.synth:
            report.rule("start utilization", False, "the synthesized netlists were not given (--synth)")
        else:
            margin = [float(value) for value in layout.tcl_list(settings["CORE_MARGIN"])]
            check_start(report, design, masters, arguments.synth, margin, core_polygon(settings))
    else:
        check_area(report, design, masters, core_polygon(settings))
    check_keepouts(report, design, masters, halo)
    check_pins(report, arguments.level, design)
    check_orientation(report, design, masters)
    check_layers(report, design, layers, settings)
    check_scan(report, arguments.level, design, masters, settings)

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} rules")
        return 1
    if report.open:
        print(f"FLOORPLAN CHECK OPEN: {report.open} rules listed in {arguments.pending}")
        return 0
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
