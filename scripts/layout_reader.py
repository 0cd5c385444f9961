# ---------------------------------------------------------------------------
# layout_reader.py   LEF, DEF, netlists and settings for own checks
# ---------------------------------------------------------------------------
"""Readers shared by the floorplan, utilization, drop and netlist checks.

The DEF reader keeps what the checks use: die outline, rows, components,
pins, net connections, routed layers and special wires. Anything it cannot
parse raises LayoutError, so a check never runs on half a file.
"""

import gzip
import json
import os
import re
import subprocess


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------------------
def tokens_of(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    with open(path) as handle:
        for line in handle:
            hash_at = line.find("#")
            if hash_at >= 0:
                line = line[:hash_at]
            for token in line.split():
                yield token


def lines_of(path):
    """Yields the tokens of each line, without comments or the final ';'."""
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    with open(path) as handle:
        for line in handle:
            hash_at = line.find("#")
            if hash_at >= 0:
                line = line[:hash_at]
            words = line.replace(";", " ").split()
            if words:
                yield words


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


def read_lefs(paths, masters=None, layers=None):
    """Reads masters and routing layers from LEF files."""
    masters = {} if masters is None else masters
    layers = [] if layers is None else layers
    for path in paths:
        master = None
        pin = None
        layer = None
        in_port = False
        in_layer = None
        for statement in lines_of(path):
            word = statement[0]
            if in_layer is not None:
                if word == "TYPE" and statement[1] == "ROUTING" and in_layer not in layers:
                    layers.append(in_layer)
                elif word == "END" and len(statement) > 1 and statement[1] == in_layer:
                    in_layer = None
                continue
            if master is None:
                if word == "MACRO":
                    master = Master(statement[1])
                elif word == "LAYER" and len(statement) == 2:
                    in_layer = statement[1]
                continue
            if pin is not None:
                if word == "DIRECTION":
                    pin.direction = statement[1]
                elif word == "USE":
                    pin.use = statement[1]
                elif word == "PORT":
                    in_port = True
                elif word == "LAYER" and in_port:
                    layer = statement[1]
                elif word == "RECT" and in_port:
                    numbers = [float(value) for value in statement[-4:]]
                    pin.shapes.append((layer, *numbers))
                elif word == "END" and len(statement) == 1:
                    in_port = False
                elif word == "END" and statement[1] == pin.name:
                    master.pins[pin.name] = pin
                    pin = None
                continue
            if word == "CLASS":
                master.kind = " ".join(statement[1:])
            elif word == "SIZE":
                master.width = float(statement[1])
                master.height = float(statement[3])
            elif word == "PIN":
                pin = Pin(statement[1])
                in_port = False
            elif word == "END" and len(statement) > 1 and statement[1] == master.name:
                masters[master.name] = master
                master = None
    return masters, layers


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise LayoutError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += [f"fakeregfile_{size}.lef" for size in ("32x46", "64x64", "128x64")]
    return [os.path.join(folder, name) for name in names]


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"


class Port:
    __slots__ = ("name", "net", "direction", "use", "layer", "x", "y", "status")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.layer = None
        self.x = None
        self.y = None
        self.status = "UNPLACED"


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.routed_layers = {}
        self.special_wires = {}
        self.blockages = []


def read_def(path):
    design = Design()
    tokens = list(tokens_of(path))
    position = 0
    count = len(tokens)

    def scale(value):
        return float(value) / design.units

    while position < count:
        token = tokens[position]
        if token == "END":
            position += 2
        elif token == "DESIGN":
            design.name = tokens[position + 1]
            position += 2
        elif token == "UNITS":
            design.units = float(tokens[position + 3])
            position += 4
        elif token == "DIEAREA":
            position += 1
            points = []
            while tokens[position] != ";":
                if tokens[position] == "(":
                    points.append((scale(tokens[position + 1]), scale(tokens[position + 2])))
                    position += 4
                else:
                    raise LayoutError(f"{path}: unread DIEAREA token {tokens[position]}")
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            design.die = points
        elif token == "ROW":
            x = scale(tokens[position + 3])
            y = scale(tokens[position + 4])
            design.rows.append((tokens[position + 1], tokens[position + 2], x, y, tokens[position + 5], tokens[position:position + 16]))
            while tokens[position] != ";":
                position += 1
        elif token == "COMPONENTS":
            position = _read_components(tokens, position + 3, design, scale, path)
        elif token == "PINS":
            position = _read_pins(tokens, position + 3, design, scale, path)
        elif token == "SPECIALNETS":
            position = _read_special_nets(tokens, position + 3, design, scale, path)
        elif token == "NETS":
            position = _read_nets(tokens, position + 3, design, path)
        elif token == "BLOCKAGES":
            position = _read_blockages(tokens, position + 3, design, scale, path)
        else:
            position += 1
    if not design.die:
        raise LayoutError(f"{path}: no DIEAREA")
    return design


def _read_components(tokens, position, design, scale, path):
    while tokens[position] != "END":
        if tokens[position] != "-":
            raise LayoutError(f"{path}: unread COMPONENTS token {tokens[position]}")
        component = Component(tokens[position + 1], tokens[position + 2])
        position += 3
        while tokens[position] != ";":
            if tokens[position] == "+" and tokens[position + 1] in ("PLACED", "FIXED", "COVER"):
                component.status = tokens[position + 1]
                component.x = scale(tokens[position + 3])
                component.y = scale(tokens[position + 4])
                component.orient = tokens[position + 6]
                position += 7
            else:
                position += 1
        design.components[component.name] = component
        position += 1
    return position + 2


def _read_pins(tokens, position, design, scale, path):
    while tokens[position] != "END":
        if tokens[position] != "-":
            raise LayoutError(f"{path}: unread PINS token {tokens[position]}")
        port = Port(tokens[position + 1])
        position += 2
        box = None
        while tokens[position] != ";":
            word = tokens[position]
            if word == "+" and tokens[position + 1] == "NET":
                port.net = tokens[position + 2]
                position += 3
            elif word == "+" and tokens[position + 1] == "DIRECTION":
                port.direction = tokens[position + 2]
                position += 3
            elif word == "+" and tokens[position + 1] == "USE":
                port.use = tokens[position + 2]
                position += 3
            elif word == "+" and tokens[position + 1] == "LAYER":
                port.layer = tokens[position + 2]
                position += 3
                if tokens[position] == "MASK":
                    position += 2
                box = (scale(tokens[position + 1]), scale(tokens[position + 2]),
                       scale(tokens[position + 5]), scale(tokens[position + 6]))
                position += 8
            elif word == "+" and tokens[position + 1] in ("PLACED", "FIXED", "COVER"):
                port.status = tokens[position + 1]
                port.x = scale(tokens[position + 3])
                port.y = scale(tokens[position + 4])
                orient = tokens[position + 6]
                position += 7
                if box is not None:
                    port.x, port.y = _pin_centre(port.x, port.y, box, orient)
            else:
                position += 1
        design.ports[port.name] = port
        position += 1
    return position + 2


def _pin_centre(x, y, box, orient):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    turned = {
        "N": (centre_x, centre_y), "S": (-centre_x, -centre_y),
        "W": (-centre_y, centre_x), "E": (centre_y, -centre_x),
        "FN": (-centre_x, centre_y), "FS": (centre_x, -centre_y),
        "FW": (centre_y, centre_x), "FE": (-centre_y, -centre_x),
    }[orient]
    return x + turned[0], y + turned[1]


def _read_special_nets(tokens, position, design, scale, path):
    while tokens[position] != "END":
        if tokens[position] != "-":
            raise LayoutError(f"{path}: unread SPECIALNETS token {tokens[position]}")
        name = tokens[position + 1]
        wires = design.special_wires.setdefault(name, [])
        position += 2
        layer = None
        width = None
        while tokens[position] != ";":
            word = tokens[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 2 < len(tokens):
                if word == "SHIELD":
                    position += 1
                layer = tokens[position + 1]
                width = scale(tokens[position + 2])
                position += 3
                points = []
                while tokens[position] in ("+", "SHAPE", "STRIPE", "COREWIRE", "FOLLOWPIN", "IOWIRE", "BLOCKWIRE", "RING", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "MASK"):
                    position += 2 if tokens[position] in ("SHAPE", "MASK") else 1
                while tokens[position] == "(":
                    x = tokens[position + 1]
                    y = tokens[position + 2]
                    last = points[-1] if points else None
                    x = last[0] if x == "*" else scale(x)
                    y = last[1] if y == "*" else scale(y)
                    points.append((x, y))
                    position += 4 if tokens[position + 3] == ")" else 5
                if len(points) == 2:
                    wires.append((layer, width, points[0], points[1]))
            else:
                position += 1
        position += 1
    return position + 2


def _read_nets(tokens, position, design, path):
    while tokens[position] != "END":
        if tokens[position] != "-":
            raise LayoutError(f"{path}: unread NETS token {tokens[position]}")
        name = tokens[position + 1]
        connections = []
        layers = set()
        position += 2
        while tokens[position] != ";":
            word = tokens[position]
            if word == "(":
                connections.append((tokens[position + 1], tokens[position + 2]))
                position += 3
                while tokens[position] != ")":
                    position += 1
                position += 1
            elif word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layers.add(tokens[position + 1])
                position += 2
            else:
                position += 1
        design.nets[name] = connections
        if layers:
            design.routed_layers[name] = layers
        position += 1
    return position + 2


def _read_blockages(tokens, position, design, scale, path):
    while tokens[position] != "END":
        if tokens[position] != "-":
            raise LayoutError(f"{path}: unread BLOCKAGES token {tokens[position]}")
        kind = tokens[position + 1]
        position += 2
        while tokens[position] != ";":
            if tokens[position] == "RECT":
                design.blockages.append((kind, scale(tokens[position + 2]), scale(tokens[position + 3]),
                                         scale(tokens[position + 6]), scale(tokens[position + 7])))
                position += 9
            else:
                position += 1
        position += 1
    return position + 2


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def placed_box(component, master):
    """The component's rectangle (x1, y1, x2, y2) in microns."""
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (component.x, component.y, component.x + width, component.y + height)


def placed_point(component, master, x, y):
    """A point of the master, as placed."""
    width, height = master.width, master.height
    local = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }[component.orient]
    return component.x + local[0], component.y + local[1]


def polygon_area(points):
    total = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def inside_polygon(x, y, points):
    """True for a point inside or on the edge of a rectilinear polygon."""
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if min(x1, x2) - 1e-6 <= x <= max(x1, x2) + 1e-6 and min(y1, y2) - 1e-6 <= y <= max(y1, y2) + 1e-6:
            if (x1 == x2 and abs(x - x1) < 1e-6) or (y1 == y2 and abs(y - y1) < 1e-6):
                return True
    crossings = 0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if (y1 > y) != (y2 > y):
            at = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if at > x:
                crossings += 1
    return crossings % 2 == 1


def box_area_inside(box, points, step=None):
    """Area of a rectangle that lies inside a rectilinear polygon."""
    xs = sorted({box[0], box[2]} | {x for x, _ in points if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for _, y in points if box[1] < y < box[3]})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if inside_polygon((x1 + x2) / 2, (y1 + y2) / 2, points):
                area += (x2 - x1) * (y2 - y1)
    return area


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
def read_settings(path, names):
    """Values of Tcl variables that a flow settings file sets, as strings.

    The file is sourced in tclsh, so its own expressions are evaluated as
    the flow evaluates them. A name that the file leaves unset is missing
    from the result.
    """
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    script = (
        "source [lindex $argv 0]\n"
        "foreach name [lrange $argv 1 end] {\n"
        "    if {[info exists $name]} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", path, *names], input=script,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise LayoutError(f"{path}: tclsh failed: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    """Splits a Tcl list into its elements, braces kept apart."""
    script = "foreach item [lindex $argv 0] { puts [string map {\\n { }} $item] }\n"
    result = subprocess.run(["tclsh", "/dev/stdin", text], input=script,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise LayoutError(f"not a Tcl list: {text!r}")
    return result.stdout.splitlines()


def tcl_structure(text, depth):
    """A Tcl list nested depth levels deep, as Python lists of strings."""
    if depth == 0:
        return text
    return [tcl_structure(item, depth - 1) for item in tcl_list(text)]


def as_json(value):
    return json.dumps(value, indent=2)


# ---------------------------------------------------------------------------
# Verilog netlists
# ---------------------------------------------------------------------------
# Structural Verilog as the layout tools write it: port and wire declarations
# and cell instances with named connections. Every signal is kept one bit
# at a time, a bus bit as NAME[INDEX] and a constant as 1'b0 or 1'b1.
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$.]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bits of a declared signal, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.ports[name] == direction for bit in self.bits(name)]


def _netlist_tokens(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in NETLIST_TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def _constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path):
    """Modules of a structural netlist, by name."""
    tokens = list(_netlist_tokens(path))
    modules = {}
    position = 0
    count = len(tokens)
    module = None

    def expect(word):
        nonlocal position
        if tokens[position] != word:
            raise LayoutError(f"{path}: '{word}' expected, found '{tokens[position]}' in {module.name if module else 'no module'}")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None, None
        msb = int(tokens[position + 1])
        if tokens[position + 2] == "]":
            position += 3
            return msb, msb
        lsb = int(tokens[position + 3])
        position += 5
        return msb, lsb

    def read_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(read_expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        if "'" in token:
            position += 1
            return _constant_bits(token)
        name = token
        position += 1
        if tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == "]":
                position += 3
                return [f"{name}[{msb}]"]
            lsb = int(tokens[position + 3])
            position += 5
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    while position < count:
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if tokens[position] not in ("(", ","):
                        module.port_order.append(tokens[position])
                    position += 1
                position += 1
            expect(";")
        elif token == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
        elif module is None:
            raise LayoutError(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            position += 1
            msb, lsb = read_range()
            while True:
                name = tokens[position]
                position += 1
                module.widths[name] = (msb, lsb)
                if token in ("input", "output", "inout"):
                    module.ports[name] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            if len(left) != len(right):
                raise LayoutError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
        else:
            master = token
            position += 1
            if tokens[position] == "#":
                raise LayoutError(f"{path}: parameters on an instance of {master} are not read")
            instance = Instance(tokens[position], master)
            position += 1
            expect("(")
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                instance.pins[pin] = read_expression()
                expect(")")
            position += 1
            expect(";")
            if instance.name in module.instances:
                raise LayoutError(f"{path}: instance {instance.name} twice in {module.name}")
            module.instances[instance.name] = instance
    if module is not None:
        raise LayoutError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise LayoutError(f"{path}: no module")
    return modules


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------
class CellFunction:
    """Pin directions and logic functions of one Liberty cell."""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.states = {}
        self.power_pins = []

    @property
    def sequential(self):
        return bool(self.states)

    def output(self, pin, values):
        """Value of an output pin, given its inputs' and states' values."""
        return evaluate_function(self.functions[pin], values)


def evaluate_function(text, values):
    """Evaluates a Liberty function of the form (A * !B) + (C)."""
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    missing = names - set(values)
    if missing:
        raise LayoutError(f"function {text} needs {', '.join(sorted(missing))}")
    expression = re.sub(r"\b1\b", "True", re.sub(r"\b0\b", "False", expression))
    return bool(eval(expression, {"__builtins__": {}}, {name: bool(values[name]) for name in names}))


def read_liberty_functions(paths):
    """Cells of Liberty files with their pins' directions and functions."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"{path}: no such file")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = state_depth = None
        state = None
        for line in text.splitlines():
            stripped = line.strip()
            header = re.match(r"(cell|pin|pg_pin|ff|latch|bus|bundle)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if header:
                kind, name = header.groups()
                if kind == "cell":
                    cell = CellFunction(name)
                    cells[name] = cell
                    cell_depth = depth
                elif kind in ("pin", "bus") and cell is not None and pin is None:
                    pin = name
                    pin_depth = depth
                elif kind == "pg_pin" and cell is not None:
                    cell.power_pins.append(name)
                elif kind in ("ff", "latch") and cell is not None:
                    state = [part.strip() for part in name.split(",")]
                    state_depth = depth
            elif cell is not None:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute:
                    key, value = attribute.groups()
                    if state is not None and key in ("next_state", "data_in"):
                        cell.states[state[0]] = value
                        if len(state) > 1:
                            cell.states[state[1]] = f"!({value})"
                    elif pin is not None and key == "direction":
                        cell.directions[pin] = value
                    elif pin is not None and key == "function":
                        cell.functions[pin] = value
            depth += stripped.count("{") - stripped.count("}")
            if state is not None and depth <= state_depth:
                state = None
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells
