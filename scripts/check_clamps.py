#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_clamps.py   Clamps on every signal leaving VDD_SW
# ---------------------------------------------------------------------------
"""Usage: scripts/check_clamps.py TOP_POWER.v PARTITION.v --lib FILE... [options]

TOP_POWER.v is the top's final netlist with supply pins, PARTITION.v the
partition's final netlist. With --upf, each clamp's enable must be the
isolation signal that the power intent gives for its output, reached
through buffers and pairs of inverters alone.
"""

import argparse
import itertools
import os
import re
import shlex
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

# The enable of a clamp may depend on the power controller's register, on
# test_mode, which opens the scan-out clamps for shift, and on the core reset
# pin and its synchronizer, which close every clamp from the pin's assertion.
# Its cone is followed through this many cells at most.
CONE_CELLS = 64


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail, problems=()):
        word = "PASS" if passed else "FAIL"
        print(f"{word:4}  {name:20} {detail}")
        problems = list(problems)
        for problem in problems[:20]:
            print(f"      {problem}")
        if len(problems) > 20:
            print(f"      ... and {len(problems) - 20} more")
        if not passed:
            self.failures += 1


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Connectivity:
    """Drivers and sinks of every bit of one module."""

    def __init__(self, module, cells, blocks, supplies):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.driver = {}
        self.sinks = defaultdict(list)
        self.supply_of = defaultdict(dict)
        self.unknown = set()
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.sinks[bit].append(("PORT", bit))
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if len(bits) == 1 and bits[0] in supplies:
                    self.supply_of[instance.name][pin] = bits[0]
                    continue
                direction = self.direction(instance.master, pin)
                if direction is None:
                    self.unknown.add(f"{instance.master}/{pin}")
                    continue
                for index, bit in enumerate(bits):
                    key = (instance.name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    if direction == "output":
                        if bit in self.driver:
                            raise layout.LayoutError(f"{bit} has two drivers, {self.driver[bit]} and {key}")
                        self.driver[bit] = key
                    else:
                        self.sinks[bit].append(key)
        for left, right in module.assigns:
            self.driver[left] = ("ASSIGN", right)
            self.sinks[right].append(("ASSIGN", left))

    def direction(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].get(pin)
        cell = self.cells.get(master)
        if cell is None:
            return None
        return cell.directions.get(pin)

    def master_of(self, name):
        return self.module.instances[name].master



# ---------------------------------------------------------------------------
# Enable cones
# ---------------------------------------------------------------------------
def enable_cone(connectivity, net):
    """Cells, registers and ports that a net depends on, back to registers."""
    cells = []
    registers = set()
    ports = set()
    constants = set()
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("1'b"):
            constants.add(current)
            continue
        driver = connectivity.driver.get(current)
        if driver is None:
            raise layout.LayoutError(f"net {current} has no driver")
        name, pin = driver
        if name == "PORT":
            ports.add(pin)
            continue
        if name == "ASSIGN":
            queue.append(pin)
            continue
        cell = connectivity.cells.get(connectivity.master_of(name))
        if cell is None:
            raise layout.LayoutError(f"{name} ({connectivity.master_of(name)}) drives {current} and has no function")
        if cell.sequential:
            registers.add(name)
            continue
        if name not in cells:
            cells.append(name)
        if len(cells) > CONE_CELLS:
            raise layout.LayoutError(f"the cone of {net} passes more than {CONE_CELLS} cells")
        for input_pin, direction in cell.directions.items():
            if direction == "input":
                bits = connectivity.module.instances[name].pins.get(input_pin)
                if bits:
                    queue.append(bits[0])
    return cells, registers, ports, constants


def evaluate(connectivity, net, register_values, port_values, memo=None):
    """Value of a net for given register contents and port levels."""
    memo = {} if memo is None else memo
    if net in memo:
        return memo[net]
    if net.startswith("1'b"):
        return net == "1'b1"
    name, pin = connectivity.driver[net]
    if name == "PORT":
        value = port_values[pin]
    elif name == "ASSIGN":
        value = evaluate(connectivity, pin, register_values, port_values, memo)
    else:
        cell = connectivity.cells[connectivity.master_of(name)]
        instance = connectivity.module.instances[name]
        if cell.sequential:
            # The register holds the value that its D pin took, with scan
            # and every other input low.
            inputs = {input_pin: False for input_pin, direction in cell.directions.items() if direction == "input"}
            inputs["D"] = register_values[name]
            states = {state: layout.evaluate_function(text, inputs) for state, text in cell.states.items()}
            value = cell.output(pin, {**inputs, **states})
        else:
            inputs = {}
            for input_pin, direction in cell.directions.items():
                if direction == "input" and input_pin in instance.pins:
                    inputs[input_pin] = evaluate(connectivity, instance.pins[input_pin][0],
                                                 register_values, port_values, memo)
            value = cell.output(pin, inputs)
    memo[net] = value
    return value


# ---------------------------------------------------------------------------
# Power intent
# ---------------------------------------------------------------------------
def read_isolation(path):
    """Isolation strategies of a UPF file, as dictionaries of their options."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    strategies = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line.startswith("set_isolation "):
            continue
        words = shlex.split(line.replace("{", "\"").replace("}", "\""))
        strategy = {"name": words[1], "elements": []}
        position = 2
        while position < len(words):
            option = words[position]
            if not option.startswith("-"):
                raise ValueError(f"{path}: unexpected word {option} in set_isolation {words[1]}")
            if option == "-applies_to" or option == "-elements" or option.startswith("-isolation_") \
                    or option in ("-domain", "-clamp_value", "-location"):
                value = words[position + 1]
                if option == "-elements":
                    strategy["elements"] = value.split()
                else:
                    strategy[option[1:]] = value
                position += 2
            else:
                raise ValueError(f"{path}: option {option} of set_isolation {words[1]} is not read")
        strategies.append(strategy)
    if not strategies:
        raise ValueError(f"{path} has no set_isolation")
    return strategies


def strategy_of(strategies, instance, port):
    """The strategy for one partition output: a named element before the domain's."""
    for strategy in strategies:
        if f"{instance}/{port}" in strategy["elements"]:
            return strategy
    for strategy in strategies:
        if not strategy["elements"] and strategy.get("applies_to") == "outputs":
            return strategy
    return None


def polarity(cell):
    """1 for a buffer, -1 for an inverter, 0 for any other cell."""
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if cell.sequential or len(inputs) != 1 or len(outputs) != 1:
        return 0
    values = [cell.output(outputs[0], {inputs[0]: value}) for value in (False, True)]
    return {(False, True): 1, (True, False): -1}.get(tuple(values), 0)


def named_source(connectivity, net, name):
    """Follow a net back through buffers and inverters to a net of the given name."""
    sign = 1
    seen = 0
    while net != name:
        driver = connectivity.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return f"{net} comes from {driver[1] if driver else 'no driver'}"
        if driver[0] == "ASSIGN":
            net = driver[1]
            continue
        master = connectivity.master_of(driver[0])
        cell = connectivity.cells.get(master)
        step = polarity(cell) if cell is not None else 0
        if step == 0:
            return f"{net} is driven by {driver[0]} ({master}), not through buffers from {name}"
        sign *= step
        pins = [pin for pin, direction in cell.directions.items() if direction == "input"]
        net = connectivity.module.instances[driver[0]].pins[pins[0]][0]
        seen += 1
        if seen > CONE_CELLS:
            return f"more than {CONE_CELLS} buffers before {name}"
    if sign < 0:
        return f"the enable is the complement of {name}"
    return None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clamps on every signal leaving the switched rail.")
    parser.add_argument("top_netlist", help="top's final netlist with supply pins")
    parser.add_argument("partition_netlist", help="partition's final netlist")
    parser.add_argument("--lib", action="append", default=[], required=True, help="Liberty of every cell and macro")
    parser.add_argument("--top", default="shehnai_rob")
    parser.add_argument("--partition", default="rob_upper")
    parser.add_argument("--switched", default="VDD_SW")
    parser.add_argument("--always-on", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--clamp-cell", default=r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
    parser.add_argument("--control", default=r"^u_power_ctl\.", help="instances of the isolation control register")
    parser.add_argument("--test-port", action="append", default=["test_mode"])
    parser.add_argument("--reset-port", default="core_rst_n", help="reset pin that closes the clamps")
    parser.add_argument("--reset-register", default=r"^u_core_reset\.", help="instances of its synchronizer")
    parser.add_argument("--upf", help="power intent of the top, whose isolation signals the clamps must use")
    arguments = parser.parse_args()

    report = Report()
    supplies = {arguments.switched, arguments.always_on, arguments.ground}
    try:
        cells = layout.read_liberty_functions(arguments.lib)
        partition_modules = layout.read_netlist(arguments.partition_netlist)
        if arguments.partition not in partition_modules:
            raise layout.LayoutError(f"{arguments.partition_netlist} has no module {arguments.partition}")
        partition = partition_modules[arguments.partition]
        top_modules = layout.read_netlist(arguments.top_netlist)
        if arguments.top not in top_modules:
            raise layout.LayoutError(f"{arguments.top_netlist} has no module {arguments.top}")
        top = top_modules[arguments.top]
        connectivity = Connectivity(top, cells, {arguments.partition: dict(partition.ports)}, supplies)
        strategies = read_isolation(arguments.upf) if arguments.upf else None
    except (layout.LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1

    print(f"Clamps of {arguments.top_netlist} on the outputs of {arguments.partition_netlist}")
    print()
    if connectivity.unknown:
        report.rule("pin directions", False, f"{len(connectivity.unknown)} cell pins with no direction in the Liberty given",
                    sorted(connectivity.unknown))

    # Switched drivers
    partition_instances = [instance for instance in top.instances.values() if instance.master == arguments.partition]
    problems = []
    if len(partition_instances) != 1:
        problems.append(f"{len(partition_instances)} instances of {arguments.partition} in {arguments.top}, one expected")
    switched_cells = [name for name, pins in connectivity.supply_of.items()
                      if arguments.switched in pins.values() and top.instances[name].master != arguments.partition]
    for name in switched_cells:
        problems.append(f"{name} ({top.instances[name].master}) is on {arguments.switched} in the top")
    output_bits = partition.port_bits("output")
    leaving = []
    for instance in partition_instances:
        if arguments.switched not in connectivity.supply_of[instance.name].values():
            problems.append(f"{instance.name} has no supply pin on {arguments.switched}")
        for port in partition.port_order:
            if partition.ports[port] != "output":
                continue
            bits = instance.pins.get(port)
            if bits is None:
                continue
            width = len(partition.bits(port))
            if len(bits) != width:
                problems.append(f"{instance.name}/{port} connects {len(bits)} bits of {width}")
                continue
            for index, bit in enumerate(bits):
                label = port if width == 1 else f"{port}[{width - 1 - index}]"
                leaving.append((f"{instance.name}/{label}", bit))
    for name in switched_cells:
        cell = cells[top.instances[name].master]
        for pin, bits in top.instances[name].pins.items():
            if cell.directions.get(pin) == "output":
                leaving.extend((f"{name}/{pin}", bit) for bit in bits)
    report.rule("switched outputs", not problems and bool(leaving),
                f"{len(output_bits)} partition outputs, {len(leaving)} signals leave {arguments.switched}", problems)

    # Clamp on every leaving signal
    clamp_pattern = re.compile(arguments.clamp_cell)
    leaving_nets = {bit for _, bit in leaving}
    clamps = {}
    unclamped = []
    floating = []
    for source, bit in leaving:
        if bit.startswith("1'b"):
            unclamped.append(f"{source} is tied to {bit}")
            continue
        sinks = connectivity.sinks.get(bit, [])
        if not sinks:
            floating.append(source)
            continue
        for name, pin in sinks:
            if name in ("PORT", "ASSIGN"):
                unclamped.append(f"{source} reaches {name.lower()} {pin} unclamped")
                continue
            master = connectivity.master_of(name)
            if not clamp_pattern.search(master):
                unclamped.append(f"{source} reaches {name}/{pin} ({master}) before a clamp")
                continue
            instance = top.instances[name]
            others = [other for other, bits in instance.pins.items()
                      if other != pin and connectivity.direction(master, other) == "input"]
            if len(others) != 1:
                unclamped.append(f"{name} ({master}) has {len(others) + 1} inputs, a clamp has two")
                continue
            enable = instance.pins[others[0]][0]
            if enable in leaving_nets:
                unclamped.append(f"{name} takes both inputs from {arguments.switched}")
                continue
            clamps[name] = (source, enable)
    detail = f"{len(clamps)} clamp cells on {len(leaving) - len(floating)} connected signals"
    if floating:
        detail += f", {len(floating)} signals with no load"
    report.rule("clamped", not unclamped and bool(clamps), detail, unclamped)

    # Clamp supplies
    problems = []
    for name in sorted(clamps):
        pins = connectivity.supply_of.get(name, {})
        rails = set(pins.values())
        if arguments.always_on not in rails:
            problems.append(f"{name} has no supply pin on {arguments.always_on}: {pins or 'none'}")
        if arguments.switched in rails:
            problems.append(f"{name} has a supply pin on {arguments.switched}")
        if arguments.ground not in rails:
            problems.append(f"{name} has no ground pin on {arguments.ground}")
    report.rule("clamp supply", not problems and bool(clamps),
                f"{len(clamps)} clamps on {arguments.always_on} and {arguments.ground}", problems)

    # Clamp enables
    control = re.compile(arguments.control)
    synchronizer = re.compile(arguments.reset_register)
    problems = []
    roots = set()
    enables = defaultdict(list)
    for name, (source, enable) in clamps.items():
        enables[enable].append(name)
    for enable, names in sorted(enables.items()):
        try:
            _, registers, ports, constants = enable_cone(connectivity, enable)
        except layout.LayoutError as error:
            problems.append(f"enable of {names[0]}: {error}")
            continue
        controls = sorted(name for name in registers if control.search(name))
        resets = sorted(name for name in registers if synchronizer.search(name) and not control.search(name))
        strangers = sorted(name for name in registers if not control.search(name) and not synchronizer.search(name))
        strangers += sorted(port for port in ports
                            if re.sub(r"\[\d+\]$", "", port) not in arguments.test_port + [arguments.reset_port])
        if strangers:
            problems.append(f"enable of {len(names)} clamps such as {names[0]} depends on {', '.join(strangers[:4])}")
            continue
        if len(controls) != 1:
            problems.append(f"enable of {len(names)} clamps such as {names[0]} depends on {len(controls)} "
                            f"control registers, one expected")
            continue
        if arguments.reset_port not in ports:
            problems.append(f"enable of {len(names)} clamps such as {names[0]} does not depend on "
                            f"{arguments.reset_port}")
            continue
        register = controls[0]
        roots.add(register)

        # Test ports low. The enable must read the control register with the
        # pin released and the synchronizer in some state, and 0 with the
        # control register at 0 or the pin asserted, whatever the synchronizer.
        def levels(control_value, pin_value, states):
            values = {port: False for port in ports}
            values[arguments.reset_port] = pin_value
            registers = {register: control_value}
            registers.update(zip(resets, states))
            return evaluate(connectivity, enable, registers, values)

        states = list(itertools.product([False, True], repeat=len(resets)))
        opened = any(levels(True, True, state) for state in states)
        closed = any(levels(False, pin, state) for state in states for pin in (False, True))
        held = any(levels(True, False, state) for state in states)
        if closed or held or not opened:
            problems.append(f"enable of {len(names)} clamps such as {names[0]} can read {int(closed)} with "
                            f"{register} at 0, {int(held)} with {arguments.reset_port} low and {int(opened)} "
                            f"with both released, expected 0, 0 and 1")
    if len(roots) > 1:
        problems.append(f"clamps are enabled from {len(roots)} registers: {', '.join(sorted(roots))}")
    report.rule("clamp enable", not problems and bool(clamps),
                f"{len(enables)} enable nets from {', '.join(sorted(roots)) or 'no register'}", problems)

    # Power intent: the clamps are AND cells, so the strategy must clamp to 0
    # with a low sense, and name the net that drives the enable through
    # buffers or an even number of inverters
    if strategies is not None:
        problems = []
        used = set()
        for name, (source, enable) in sorted(clamps.items()):
            instance_name, port = source.split("/", 1)
            strategy = strategy_of(strategies, instance_name, re.sub(r"\[\d+\]$", "", port))
            if strategy is None:
                problems.append(f"no isolation strategy covers {source}")
                continue
            used.add(strategy["name"])
            if strategy.get("clamp_value") != "0" or strategy.get("isolation_sense") != "low":
                problems.append(f"{strategy['name']} clamps to {strategy.get('clamp_value')} with sense "
                                f"{strategy.get('isolation_sense')}, an AND clamp to 0 with sense low")
                continue
            signal = strategy.get("isolation_signal")
            if not signal:
                problems.append(f"{strategy['name']} names no isolation signal")
                continue
            fault = named_source(connectivity, enable, signal)
            if fault:
                problems.append(f"{name} on {source} ({strategy['name']}, signal {signal}): {fault}")
        unused = sorted(strategy["name"] for strategy in strategies if strategy["name"] not in used)
        for strategy in unused:
            problems.append(f"{strategy} covers no clamp")
        signals = sorted({strategy.get("isolation_signal", "-") for strategy in strategies})
        report.rule("power intent", not problems and bool(clamps),
                    f"{len(clamps)} clamps on {len(used)} strategies of {arguments.upf} (signals {', '.join(signals)})",
                    problems)

    print()
    if report.failures:
        print(f"FAIL  {report.failures} rules failed")
        return 1
    print(f"PASS  every signal leaving {arguments.switched} passes a clamp on {arguments.always_on}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
