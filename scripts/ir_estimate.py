#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_estimate.py   Static drop estimate of a placed grid before routing
# ---------------------------------------------------------------------------
"""Static IR drop of each supply net of a placed DEF, as an estimate.

    scripts/ir_estimate.py LEVEL PLACED.def BUMPS.csv --logic-mw P [--partition-mw Q]
                           [--macro-mw MASTER=MW ...] [--feed bumps|pins]
                           [--settings FILE] [--lef EXTRA.lef ...]

The grid is the DEF's special wiring. M1 and M2 rails of a row are joined
along their length and taken as one rail. Every crossing of two layers
that the flow's settings connect is a node with a via stack between them;
wires between nodes are sheet resistance times length over width. Cells
draw the logic power P in proportion to their area, at the nearest nodes of
their row's rail; each register file draws the specification's figure
(or that of --macro-mw) at its supply stripes, joined to the straps that
cross them, and a placed partition draws Q at the nodes over it.
Nodes under a bump's 16 um pad are held at the supply. The drop is solved
by conjugate gradients and given against 0.70 V, the typical corner's
supply, at which sign-off takes power.

This is an estimate, not sign-off's figure: power is a share of the plan's
figure rather than the workload's, and sheet and via resistances are the
platform's extraction values, below. Given sign-off's own power on the
routed partition (--macro-mw fakeregfile_32x46=7.557), it read 4.60% and
3.25% where sign-off read 3.79% and 3.82% (VDD_SW, VSS), and 1.96% and
1.55% where sign-off read 1.41% and 1.25% once the register files had M5
straps of their own, and 0.59% and 0.60% where sign-off read 0.72% and 0.74%
with M6 straps over them and M7 straps every 4.752 um.
"""

import argparse
import bisect
import csv
import os
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402
from check_floorplan import is_filler  # noqa: E402

SUPPLY = 0.70
PAD = 16.0

# Sheet resistance in ohms a square: the platform's resistance per micron
# at minimum width, times that width. The platform gives M8 and M9 none;
# they take M7's figure, as sign-off's drop analysis does.
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
# Ohms for one cut between a layer and the next one up, and the cut pitch.
CUT = {"M1": 17.2, "M2": 17.2, "M3": 17.2, "M4": 11.8, "M5": 11.8,
       "M6": 8.2, "M7": 8.2, "M8": 6.3}
CUT_PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048,
             "M6": 0.078, "M7": 0.078, "M8": 0.114}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

MACRO_MW = {"fakeregfile_32x46": 1.0, "fakeregfile_64x64": 1.5, "fakeregfile_128x64": 2.0}


class Grid:
    def __init__(self):
        self.positions = []
        self.index = {}
        self.edges = []

    def node(self, layer, x, y):
        key = (layer, round(x, 3), round(y, 3))
        found = self.index.get(key)
        if found is None:
            found = len(self.positions)
            self.index[key] = found
            self.positions.append(key)
        return found

    def resistor(self, first, second, ohms):
        if first != second and ohms > 0:
            self.edges.append((first, second, 1.0 / ohms))


def via_ohms(lower, upper, lower_width, upper_width):
    """A stack of vias from one layer to another over a crossing."""
    total = 0.0
    start, stop = ORDER.index(lower), ORDER.index(upper)
    for level in range(start, stop):
        layer = ORDER[level]
        pitch = CUT_PITCH[layer]
        cuts = max(1, int(lower_width / pitch)) * max(1, int(upper_width / pitch))
        total += CUT[layer] / cuts
    return total


def build(wires, connects):
    """Nodes and resistors of one net's grid."""
    grid = Grid()
    by_layer = defaultdict(list)
    for layer, width, (x1, y1), (x2, y2) in wires:
        if layer not in SHEET or width <= 0:
            continue
        if abs(x1 - x2) < 1e-6 and abs(y1 - y2) < 1e-6:
            continue
        vertical = abs(x1 - x2) < 1e-6
        low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
        line = x1 if vertical else y1
        layer = "M1" if layer == "M2" and vertical is False and width < 0.03 else layer
        by_layer[layer].append({"vertical": vertical, "line": line, "low": low, "high": high,
                                "width": width, "layer": layer, "stops": set()})

    # M2 rails lie on M1 rails: the pair is one rail of both conductances.
    rails = by_layer.get("M1", [])
    merged = {}
    for wire in rails:
        key = (round(wire["line"], 3), round(wire["low"], 3), round(wire["high"], 3))
        if key in merged:
            merged[key]["sheet"] = 1.0 / (1.0 / merged[key]["sheet"] + 1.0 / (SHEET["M2"] * 0.018 / wire["width"]))
        else:
            wire["sheet"] = SHEET["M1"]
            merged[key] = wire
    by_layer["M1"] = list(merged.values())
    for layer, items in by_layer.items():
        for wire in items:
            wire.setdefault("sheet", SHEET[layer])

    # Nodes where connected layers cross.
    for lower, upper in connects:
        lower = "M1" if lower == "M2" else lower
        for low_wire in by_layer.get(lower, []):
            for high_wire in by_layer.get(upper, []):
                if low_wire["vertical"] == high_wire["vertical"]:
                    continue
                vertical, horizontal = (low_wire, high_wire) if low_wire["vertical"] else (high_wire, low_wire)
                x, y = vertical["line"], horizontal["line"]
                if not (horizontal["low"] - 1e-6 <= x <= horizontal["high"] + 1e-6):
                    continue
                if not (vertical["low"] - 1e-6 <= y <= vertical["high"] + 1e-6):
                    continue
                below = grid.node(lower, x, y)
                above = grid.node(upper, x, y)
                low_wire["stops"].add(x if not low_wire["vertical"] else y)
                high_wire["stops"].add(x if not high_wire["vertical"] else y)
                grid.resistor(below, above, via_ohms("M2" if lower == "M1" else lower, upper,
                                                      low_wire["width"], high_wire["width"]))

    # Wires of one layer that touch, such as the short patch that joins a
    # partition's strap to the top's across the gap at its edge.
    for layer, items in by_layer.items():
        if layer == "M1":
            continue
        for first_index, first in enumerate(items):
            for second in items[first_index + 1:]:
                joint = _touch(first, second)
                if joint is None:
                    continue
                a = _wire_node(grid, first, joint[0])
                b = _wire_node(grid, second, joint[1])
                first["stops"].add(joint[0])
                second["stops"].add(joint[1])
                grid.resistor(a, b, first["sheet"] * joint[2] / min(first["width"], second["width"]) or 1e-6)

    # Wire segments between the nodes on each wire.
    for layer, items in by_layer.items():
        for wire in items:
            stops = sorted(wire["stops"])
            wire["stops"] = stops
            for first, second in zip(stops, stops[1:]):
                a = _wire_node(grid, wire, first)
                b = _wire_node(grid, wire, second)
                grid.resistor(a, b, wire["sheet"] * (second - first) / wire["width"])
    return grid, by_layer


def _touch(first, second):
    """Where two wires of one layer meet: the point along each, and the gap."""
    # Stripes end where their DEF path ends, with no extension.
    def box(wire):
        half = wire["width"] / 2
        if wire["vertical"]:
            return (wire["line"] - half, wire["low"], wire["line"] + half, wire["high"])
        return (wire["low"], wire["line"] - half, wire["high"], wire["line"] + half)

    a, b = box(first), box(second)
    if a[0] > b[2] + 1e-6 or b[0] > a[2] + 1e-6 or a[1] > b[3] + 1e-6 or b[1] > a[3] + 1e-6:
        return None
    centre_x = (max(a[0], b[0]) + min(a[2], b[2])) / 2
    centre_y = (max(a[1], b[1]) + min(a[3], b[3])) / 2

    def along(wire):
        at = centre_y if wire["vertical"] else centre_x
        return min(max(at, wire["low"]), wire["high"])

    first_at, second_at = along(first), along(second)
    first_point = (first["line"], first_at) if first["vertical"] else (first_at, first["line"])
    second_point = (second["line"], second_at) if second["vertical"] else (second_at, second["line"])
    gap = abs(first_point[0] - second_point[0]) + abs(first_point[1] - second_point[1])
    return first_at, second_at, gap


def _wire_node(grid, wire, at):
    if wire["vertical"]:
        return grid.node(wire["layer"], wire["line"], at)
    return grid.node(wire["layer"], at, wire["line"])


def macro_pin_wires(blocks, pin_name):
    """The supply pin stripes of each register file, as placed wires."""
    wires = []
    for component, master, _ in blocks:
        if master.name not in MACRO_MW:
            continue
        pin = master.pins.get(pin_name)
        if pin is None:
            continue
        for layer, x1, y1, x2, y2 in pin.shapes:
            ax, ay = layout.placed_point(component, master, x1, y1)
            bx, by = layout.placed_point(component, master, x2, y2)
            low_x, high_x, low_y, high_y = min(ax, bx), max(ax, bx), min(ay, by), max(ay, by)
            if high_x - low_x >= high_y - low_y:
                middle = (low_y + high_y) / 2
                wires.append((layer, high_y - low_y, (low_x, middle), (high_x, middle)))
            else:
                middle = (low_x + high_x) / 2
                wires.append((layer, high_x - low_x, (middle, low_y), (middle, high_y)))
    return wires


def solve(grid, currents, sources):
    """Drops in volts at every node, with the sources held at zero."""
    count = len(grid.positions)
    edges = numpy.array(grid.edges, dtype=float)
    first = edges[:, 0].astype(int)
    second = edges[:, 1].astype(int)
    conductance = edges[:, 2]
    diagonal = numpy.bincount(first, conductance, count) + numpy.bincount(second, conductance, count)
    fixed = numpy.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    free = ~fixed

    def apply(values):
        values = numpy.where(free, values, 0.0)
        result = diagonal * values
        result -= numpy.bincount(first, conductance * values[second], count)
        result -= numpy.bincount(second, conductance * values[first], count)
        return numpy.where(free, result, 0.0)

    # Loads that no path of the grid joins to a bump
    neighbours = defaultdict(list)
    for a, b in zip(first, second):
        neighbours[a].append(b)
        neighbours[b].append(a)
    reached = numpy.zeros(count, dtype=bool)
    stack = list(sources)
    reached[stack] = True
    while stack:
        for other in neighbours[stack.pop()]:
            if not reached[other]:
                reached[other] = True
                stack.append(other)
    lost = numpy.flatnonzero(~reached & (currents > 0))
    if len(lost):
        layer, x, y = grid.positions[int(lost[0])]
        raise layout.LayoutError(f"{1e3 * currents[lost].sum():.2f} mA of load on {len(lost)} nodes is cut off "
                                 f"from every bump, the first on {layer} at ({x:.3f}, {y:.3f})")

    load = numpy.where(free, currents, 0.0)
    drop = numpy.zeros(count)
    residual = load - apply(drop)
    scale = numpy.where(diagonal > 0, 1.0 / numpy.maximum(diagonal, 1e-30), 0.0)
    step = scale * residual
    direction = step.copy()
    product = residual @ step
    target = 1e-12 * max(1e-30, load @ load)
    for _ in range(20000):
        if residual @ residual <= target:
            break
        applied = apply(direction)
        length = product / (direction @ applied)
        drop += length * direction
        residual -= length * applied
        step = scale * residual
        new_product = residual @ step
        direction = step + (new_product / product) * direction
        product = new_product
    else:
        raise layout.LayoutError("the grid's drop did not converge")
    return drop


class Rails:
    """Row rails by their line, for the nearest rail to a cell."""

    def __init__(self, rails):
        by_line = defaultdict(list)
        for wire in rails:
            if not wire["vertical"] and wire["stops"]:
                by_line[wire["line"]].append(wire)
        self.lines = sorted(by_line)
        self.by_line = by_line

    def nodes(self, grid, x, y):
        """The two nodes of the nearest rail around x, with their weights."""
        at = bisect.bisect_left(self.lines, y)
        best = None
        for index in range(max(0, at - 3), min(len(self.lines), at + 3)):
            line = self.lines[index]
            for wire in self.by_line[line]:
                if wire["low"] <= x <= wire["high"] and (best is None or abs(line - y) < best[0]):
                    best = (abs(line - y), wire)
        if best is None:
            return []
        wire = best[1]
        stops = wire["stops"]
        at = bisect.bisect_left(stops, x)
        if at == 0:
            return [(_wire_node(grid, wire, stops[0]), 1.0)]
        if at >= len(stops):
            return [(_wire_node(grid, wire, stops[-1]), 1.0)]
        left, right = stops[at - 1], stops[at]
        share = (x - left) / (right - left) if right > left else 0.5
        return [(_wire_node(grid, wire, left), 1.0 - share), (_wire_node(grid, wire, right), share)]


def main():
    parser = argparse.ArgumentParser(description="Static drop estimate of a placed grid.")
    parser.add_argument("level", choices=["shehnai_rob", "rob_upper"])
    parser.add_argument("placed_def")
    parser.add_argument("bumps_csv")
    parser.add_argument("--logic-mw", type=float, required=True, help="power of this level's cells")
    parser.add_argument("--partition-mw", type=float, default=0.0, help="power of a placed partition")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="power of each instance of a register file, in place of the specification's")
    parser.add_argument("--feed", choices=["bumps", "pins"], default="bumps",
                        help="hold the nodes under the bumps, or every node of the net's top layer")
    parser.add_argument("--map", help="write every node's drop to this CSV file")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    drops = []

    macro_mw = dict(MACRO_MW)
    for item in arguments.macro_mw:
        master, _, value = item.partition("=")
        if master not in macro_mw:
            print(f"FAIL  --macro-mw: {master} is not a register file of the floorplan")
            return 1
        try:
            macro_mw[master] = float(value)
        except ValueError:
            print(f"FAIL  --macro-mw: {item} gives no power in mW")
            return 1

    try:
        settings_path = arguments.settings or f"flow/config_{arguments.level}.tcl"
        settings = layout.read_settings(settings_path, ["CORE_CONNECTS", "BLOCK_GRIDS", "BLOCK_VIEWS",
                                                        "POWER_NET", "GROUND_NET", "SECONDARY_POWER_NETS"])
        connects = []
        for item in layout.tcl_list(settings.get("CORE_CONNECTS", "")):
            connects.append(tuple(layout.tcl_list(item)[:2]))
        for grid_item in layout.tcl_list(settings.get("BLOCK_GRIDS", "")):
            for item in layout.tcl_list(layout.tcl_list(grid_item)[4]):
                connects.append(tuple(layout.tcl_list(item)[:2]))
        if not connects:
            raise layout.LayoutError(f"{settings_path} gives no CORE_CONNECTS")
        lefs = layout.kit_lefs() + arguments.lef
        for view in layout.tcl_list(settings.get("BLOCK_VIEWS", "")):
            lefs.append(f"{view}.lef")
        masters, _ = layout.read_lefs(lefs)
        design = layout.read_def(arguments.placed_def)
        with open(arguments.bumps_csv) as handle:
            bumps = [(row["net"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(handle)]
    except (layout.LayoutError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1

    nets = sorted({net for net, _, _ in bumps})
    ground = settings.get("GROUND_NET", "VSS")
    power_nets = [net for net in nets if net != ground]

    # Loads: cells by area, macros and partitions as a whole.
    cells = []
    blocks = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            print(f"FAIL  no LEF for {component.master}")
            return 1
        if is_filler(master) or master.kind.startswith("CORE WELLTAP"):
            continue
        box = layout.placed_box(component, master)
        if master.is_block:
            blocks.append((component, master, box))
        else:
            cells.append((master.width * master.height, box))
    cell_area = sum(area for area, _ in cells)
    if not cells or cell_area <= 0:
        print("FAIL  no placed cells")
        return 1

    print(f"Static drop estimate of {design.name} from {arguments.placed_def}")
    print(f"Loads: cells {arguments.logic_mw:.2f} mW over {cell_area:.1f} um2, "
          f"{len(blocks)} macros, partition {arguments.partition_mw:.2f} mW, supply {SUPPLY:.2f} V, "
          f"fed at the {arguments.feed}")
    print("Register files: " + ", ".join(f"{name} {value:g} mW" for name, value in sorted(macro_mw.items())))
    print()
    print(f"{'Net':8} {'Nodes':>8} {'Bumps':>6} {'Load mA':>8} {'Worst mV':>9} {'Worst %':>8} {'Mean %':>7}  Worst at")
    results = {}
    for net in nets:
        wires = design.special_wires.get(net, [])
        if not wires:
            print(f"FAIL  {net} has no special wires")
            return 1
        # Register files draw through their own supply stripes, joined to the
        # straps that cross them.
        pin_name = "VSS" if net == ground else "VDD"
        serves_macros = net == ground or net == settings.get("POWER_NET")
        stripes = macro_pin_wires(blocks, pin_name) if serves_macros else []
        stripe_layers = {layer for layer, *_ in stripes}
        net_connects = list(connects)
        for layer in stripe_layers:
            upper = ORDER[ORDER.index(layer) + 1]
            if (layer, upper) not in net_connects:
                net_connects.append((layer, upper))
        grid, by_layer = build(wires + stripes, net_connects)
        count = len(grid.positions)
        currents = numpy.zeros(count)
        rails = Rails(by_layer.get("M1", []))
        serves_cells = net == ground or net == settings.get("POWER_NET")
        total = 0.0
        if serves_cells:
            for area, box in cells:
                amps = arguments.logic_mw * 1e-3 / SUPPLY * area / cell_area
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                nodes = rails.nodes(grid, *centre)
                if not nodes:
                    print(f"FAIL  {net}: no rail near the cell at ({centre[0]:.3f}, {centre[1]:.3f})")
                    return 1
                for node, weight in nodes:
                    currents[node] += amps * weight
                total += amps
        for component, master, box in blocks:
            if master.name in MACRO_MW:
                if not serves_cells:
                    continue
                amps = macro_mw[master.name] * 1e-3 / SUPPLY
            else:
                if net == settings.get("POWER_NET"):
                    continue
                amps = arguments.partition_mw * 1e-3 / SUPPLY
            inside = [index for index, (layer, x, y) in enumerate(grid.positions)
                      if box[0] <= x <= box[2] and box[1] <= y <= box[3]
                      and (master.name not in MACRO_MW or not stripe_layers or layer in stripe_layers)]
            lowest = min((ORDER.index(grid.positions[index][0]) for index in inside), default=None)
            inside = [index for index in inside if ORDER.index(grid.positions[index][0]) == lowest]
            if not inside:
                print(f"FAIL  {net} has no node over {component.name}")
                return 1
            currents[inside] += amps / len(inside)
            total += amps
        top = max((ORDER.index(layer) for layer, *_ in grid.positions), default=0)
        half = PAD / 2
        sources = set()
        bump_count = 0
        if arguments.feed == "pins":
            sources = {index for index, (layer, _, _) in enumerate(grid.positions) if ORDER.index(layer) == top}
        for bump_net, x, y in bumps:
            if bump_net != net or arguments.feed == "pins":
                continue
            bump_count += 1
            under = [index for index, (layer, nx, ny) in enumerate(grid.positions)
                     if ORDER.index(layer) == top and abs(nx - x) <= half and abs(ny - y) <= half]
            if not under:
                print(f"FAIL  the {net} bump at ({x:.3f}, {y:.3f}) has no {ORDER[top]} node under its pad")
                return 1
            sources.update(under)
        try:
            drop = solve(grid, currents, sources)
        except layout.LayoutError as error:
            print(f"FAIL  {net}: {error}")
            return 1
        drops.extend((net, *grid.positions[index], drop[index], currents[index]) for index in range(count))
        loaded = currents > 0
        worst = int(numpy.argmax(drop))
        mean = float(numpy.average(drop[loaded], weights=currents[loaded])) if loaded.any() else 0.0
        where = grid.positions[worst]
        results[net] = drop[worst]
        print(f"{net:8} {count:8d} {bump_count:6d} {1e3 * total:8.2f} {1e3 * drop[worst]:9.2f} "
              f"{100 * drop[worst] / SUPPLY:8.2f} {100 * mean / SUPPLY:7.2f}  {where[0]} ({where[1]:.1f}, {where[2]:.1f})")
    if arguments.map:
        with open(arguments.map, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "layer", "x_um", "y_um", "drop_v", "load_a"])
            writer.writerows((net, layer, x, y, f"{value:.6g}", f"{load:.6g}") for net, layer, x, y, value, load in drops)
    print()
    print("ESTIMATE: resistances from the platform's extraction values, power a share of the plan's figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
