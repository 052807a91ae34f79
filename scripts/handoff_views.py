"""Readers for the hand-off views: LEF abstract, netlist ports and Liberty."""

import bisect
import gzip
import re


# LEF
class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x_low, y_low, x_high, y_high)


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstruction_layers = set()


def read_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = macros.setdefault(words[1], LefMacro(words[1]))
            elif macro is None:
                continue
            elif key == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif key == "PIN" and not in_obstruction:
                pin = macro.pins.setdefault(words[1], LefPin(words[1]))
            elif key == "OBS":
                in_obstruction = True
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "LAYER":
                layer = words[1]
                if in_obstruction:
                    macro.obstruction_layers.add(layer)
            elif key == "RECT" and pin is not None and not in_obstruction:
                values = [float(word) for word in words[1:5]]
                pin.shapes.append((layer, *values))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin.name:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
                    in_obstruction = False
            elif key == "END" and in_obstruction:
                in_obstruction = False
    return macros


# NETLIST
def read_netlist_ports(path, module):
    """Ports of one module as {name: (direction, width)}."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"^\s*module\s+\\?%s\s*\(" % re.escape(module), text, re.M)
    if not match:
        raise ValueError("module %s not found in %s" % (module, path))
    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                   body, re.M):
        direction, bus, msb, lsb, names = declaration.groups()
        width = abs(int(msb) - int(lsb)) + 1 if bus else 1
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = (direction, width)
    return ports


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        tokens = list(_tokens(source.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[token] = value.strip('"')
            position += 3
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < count else ""
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
                position = close + 1
            continue
        raise ValueError("%s: cannot parse near token %d (%r)" % (path, position, token))
    if len(stack) != 1:
        raise ValueError("%s: unbalanced groups" % path)
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    """A Liberty look-up table with its template's variables."""

    def __init__(self, group, templates):
        self.variables = []
        self.indices = []
        template = templates.get(group.name)
        for axis in (1, 2):
            variable = template.attributes.get("variable_%d" % axis) if template else None
            own = group.complex.get("index_%d" % axis)
            index = own[0] if own else (template.complex.get("index_%d" % axis, [None])[0] if template else None)
            if variable and index:
                self.variables.append(variable)
                self.indices.append(numbers(",".join(index)))
        rows = group.complex.get("values", [[]])[0]
        self.values = [value for row in rows for value in numbers(row)]
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise ValueError("table %s holds %d values for %d points" % (group.name, len(self.values), expected))

    def at(self, conditions):
        if not self.indices:
            return self.values[0]
        points = [conditions[variable] for variable in self.variables]
        if len(self.indices) == 1:
            return _interpolate(self.indices[0], self.values, points[0])
        first, second = self.indices
        rows = [self.values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
        column = [_interpolate(second, row, points[1]) for row in rows]
        return _interpolate(first, column, points[0])


def _interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    fraction = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


class Library:
    def __init__(self, path):
        root = read_liberty(path)
        libraries = root.children("library")
        if len(libraries) != 1:
            raise ValueError("%s: expected one library group" % path)
        library = libraries[0]
        self.time_unit = library.attributes.get("time_unit", "")
        self.templates = {group.name: group for group in library.children("lu_table_template")}
        self.bus_types = {group.name: group for group in library.children("type")}
        self.cells = {group.name: group for group in library.children("cell")}

    def pins(self, cell_name):
        """Signal pins of a cell as {name: (direction, width, [pin groups of each bit])}."""
        cell = self.cells[cell_name]
        pins = {}
        for pin in cell.children("pin"):
            pins[pin.name] = (pin.attributes.get("direction"), 1, [pin])
        for bus in cell.children("bus"):
            bus_type = self.bus_types.get(bus.attributes.get("bus_type"))
            width = int(bus_type.attributes["bit_width"]) if bus_type else 0
            members = bus.children("pin")
            for member in members:
                member.groups.extend(bus.children("timing"))
            pins[bus.name] = (bus.attributes.get("direction"), width, members)
        return pins

    def supplies(self, cell_name):
        return {pin.name: pin.attributes.get("pg_type") for pin in self.cells[cell_name].children("pg_pin")}

    def tables(self, timing, kinds):
        return [Table(group, self.templates) for group in timing.groups if group.kind in kinds]
