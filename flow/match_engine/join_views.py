#!/usr/bin/env python3
"""Joins the top's per-launch-clock timing models into the view of one corner."""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)
CLOCKED_ARCS = ("rising_edge", "falling_edge")
# A launch clock's own model counts only its own register paths in the clock pin's period.
UNCOMPARED_ARCS = CLOCKED_ARCS + ("minimum_period",)
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.spans = {}
        self.children = []

    def named(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


# PARSING
def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError("%s: unreadable text at offset %d" % (path, position))
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, match.start(), match.end()))
        position = match.end()
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    with open(path) as source:
        text = source.read()
    tokens = tokenize(text, path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError("%s: ends inside a group" % path)
        token = tokens[index]
        if expected is not None and token[0] != expected:
            line = text.count("\n", 0, token[1]) + 1
            raise LibertyError("%s:%d: '%s' where '%s' was expected" % (path, line, token[0], expected))
        index += 1
        return token

    def body(group):
        while tokens[index][0] != "}":
            name_token = take()
            name = name_token[0]
            marker = take()[0]
            if marker == ":":
                words = []
                while tokens[index][0] != ";":
                    words.append(take()[0])
                take(";")
                group.attributes[name] = " ".join(unquote(word) for word in words)
            elif marker == "(":
                start = tokens[index][1]
                words = []
                while tokens[index][0] != ")":
                    word = take()[0]
                    if word != ",":
                        words.append(unquote(word))
                end = take(")")[1]
                if tokens[index][0] == "{":
                    take("{")
                    child = Group(name, words)
                    body(child)
                    take("}")
                    group.children.append(child)
                else:
                    take(";")
                    group.attributes[name] = words
                    group.spans[name] = (name_token[1], start, end)
            else:
                line = text.count("\n", 0, tokens[index - 1][1]) + 1
                raise LibertyError("%s:%d: unparsed statement %s %s" % (path, line, name, marker))

    root = Group("file", [])
    while index < len(tokens):
        name = take()[0]
        take("(")
        words = []
        while tokens[index][0] != ")":
            word = take()[0]
            if word != ",":
                words.append(unquote(word))
        take(")")
        take("{")
        library = Group(name, words)
        body(library)
        take("}")
        root.children.append(library)
    if len(root.children) != 1 or root.children[0].kind != "library":
        raise LibertyError("%s: not one library group" % path)
    return text, root.children[0]


# MODEL CONTENTS
class Model:
    def __init__(self, path):
        self.path = path
        self.text, self.library = parse(path)
        cells = self.library.named("cell")
        if len(cells) != 1:
            raise LibertyError("%s: %d cells, one expected" % (path, len(cells)))
        self.cell = cells[0]
        self.templates = {template.arguments[0]: template for template in self.library.named("lu_table_template")}
        self.pins = {}
        for pin in self.cell.walk("pin"):
            self.pins[pin.arguments[0]] = pin

    def axes(self, table):
        template = self.templates.get(table.arguments[0]) if table.arguments else None
        if template is None:
            raise LibertyError("%s: table template %s not defined" % (self.path, table.arguments))
        axes = []
        for number in (1, 2, 3):
            name = "index_%d" % number
            source = table if name in table.attributes else template
            if name in source.attributes:
                points = numbers(source.attributes[name])
                if len(points) != 1:
                    raise LibertyError("%s: %s of %s is not one list" % (self.path, name, table.kind))
                axes.append((template.attributes.get("variable_%d" % number), points[0]))
        return axes

    def clocked_arcs(self, pin):
        arcs = {}
        for timing in pin.named("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in CLOCKED_ARCS:
                continue
            # The writer puts the earliest times in the group with an sdf_cond.
            key = (timing.attributes.get("related_pin"), kind, "early" if "sdf_cond" in timing.attributes else "late")
            if key in arcs:
                raise LibertyError("%s: pin %s has two %s arcs" % (self.path, pin.arguments[0], " ".join(key)))
            arcs[key] = timing
        return arcs


def numbers(rows):
    return [[float(value) for value in row.split(",")] for row in rows]


def other_groups(model, pin):
    """The pin's contents apart from its clocked arcs, to hold the models to each other."""
    lines = ["%s=%s" % item for item in pin.attributes.items()]
    for timing in pin.named("timing"):
        if timing.attributes.get("timing_type") not in UNCOMPARED_ARCS:
            lines.append(describe(model, timing))
    return sorted(lines)


def describe(model, group):
    # Template names follow the order of writing, so tables are compared by their axes.
    if group.arguments and group.arguments[0] in model.templates:
        parts = [group.kind, repr(model.axes(group))]
    else:
        parts = [group.kind, repr(group.arguments)]
    parts += ["%s=%s" % item for item in sorted(group.attributes.items(), key=lambda item: item[0])]
    parts += [describe(model, child) for child in group.children]
    return "(" + " ".join(parts) + ")"


# JOINING
def interpolate(axes, values, point):
    """The table's value at a point inside its axes, as a reader of the view takes it."""
    if len(axes) == 1:
        return interpolate_row(axes[0][1], values[0], point[0])
    column_axis = axes[1][1]
    return interpolate_row(axes[0][1], [interpolate_row(column_axis, row, point[1]) for row in values], point[0])


def interpolate_row(axis, row, point):
    if len(axis) == 1:
        return row[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return row[lower] + fraction * (row[upper] - row[lower])


def check_order(model, name, arcs):
    """An early arc that is later than its late arc means the writer marks them otherwise."""
    for (related, kind, side), early in arcs.items():
        late = arcs.get((related, kind, "late"))
        if side != "early" or late is None:
            continue
        for table_name in ("cell_rise", "cell_fall"):
            early_tables = early.named(table_name)
            late_tables = late.named(table_name)
            if not early_tables or not late_tables:
                continue
            early_axes = model.axes(early_tables[0])
            late_axes = model.axes(late_tables[0])
            late_values = numbers(late_tables[0].attributes["values"])
            rows = early_axes[0][1] if len(early_axes) == 2 else [None]
            for row, early_row in zip(rows, numbers(early_tables[0].attributes["values"])):
                for column, early_value in zip(early_axes[-1][1], early_row):
                    point = (row, column) if len(early_axes) == 2 else (column,)
                    if early_value > interpolate(late_axes, late_values, point) + 0.01:
                        raise LibertyError("%s: pin %s %s early arc is later than its late arc at %s"
                                           % (model.path, name, table_name, point))


def number_text(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def join_table(base, table_name, timing, sources, choose):
    """The earliest or latest value that any launch clock gives, on the points of all their axes."""
    tables = timing.named(table_name)
    if len(tables) != 1:
        raise LibertyError("%s: %d %s tables in one arc" % (base.path, len(tables), table_name))
    table = tables[0]
    if any(name.startswith("index_") for name in table.attributes) or "values" not in table.attributes:
        raise LibertyError("%s: %s with its own axes or without values" % (base.path, table_name))
    base_axes = base.axes(table)
    if len(base_axes) not in (1, 2):
        raise LibertyError("%s: %s has %d axes" % (base.path, table_name, len(base_axes)))
    launch_tables = []
    for model, other in sources:
        others = other.named(table_name)
        if len(others) != 1:
            raise LibertyError("%s: %d %s tables in one arc" % (model.path, len(others), table_name))
        axes = model.axes(others[0])
        values = numbers(others[0].attributes["values"])
        if [variable for variable, _ in axes] != [variable for variable, _ in base_axes]:
            raise LibertyError("%s: %s variables differ from the base model's" % (model.path, table_name))
        if len(values) != (len(axes[0][1]) if len(axes) == 2 else 1) or \
                any(len(row) != len(axes[-1][1]) for row in values):
            raise LibertyError("%s: %s size does not fit its axes" % (model.path, table_name))
        launch_tables.append((model, axes, values))

    # The writer leaves out axis points where its tables are near linear, and not the same
    # ones in every model, so the joined table takes the points of all of them.
    union = []
    for dimension, (_, base_points) in enumerate(base_axes):
        points = sorted({round(point, 6) for _, axes, _ in launch_tables for point in axes[dimension][1]})
        for model, axes, _ in launch_tables:
            own = axes[dimension][1]
            if abs(own[0] - points[0]) > 1e-6 or abs(own[-1] - points[-1]) > 1e-6:
                raise LibertyError("%s: %s axis %d spans %s to %s, others %s to %s"
                                   % (model.path, table_name, dimension + 1, own[0], own[-1], points[0], points[-1]))
        union.append(points)
    row_points = union[0] if len(union) == 2 else [None]
    rows = []
    for row_point in row_points:
        row = []
        for column_point in union[-1]:
            point = (row_point, column_point) if len(union) == 2 else (column_point,)
            row.append(choose(interpolate(axes, values, point) for _, axes, values in launch_tables))
        rows.append(",".join(number_text(value) for value in row))
    text = ""
    if union != [points for _, points in base_axes]:
        for dimension, points in enumerate(union):
            text += 'index_%d("%s");\n ' % (dimension + 1, ",".join(number_text(point) for point in points))
    text += "values(" + ",\\\n ".join('"%s"' % row for row in rows)
    statement_start, _, values_end = table.spans["values"]
    return (statement_start, values_end), text


def join(base, launches):
    edits = []
    joined = 0
    for model in launches:
        if set(model.pins) != set(base.pins):
            raise LibertyError("%s: pins differ from the base model's" % model.path)
    for name, pin in base.pins.items():
        for model in launches:
            if other_groups(model, model.pins[name]) != other_groups(base, pin):
                raise LibertyError("%s: pin %s differs from the base model's beyond its clocked arcs"
                                   % (model.path, name))
        base_arcs = base.clocked_arcs(pin)
        launch_arcs = [(model, model.clocked_arcs(model.pins[name])) for model in launches]
        for model, arcs in launch_arcs:
            check_order(model, name, arcs)
        found = set()
        for _, arcs in launch_arcs:
            found |= set(arcs)
        if set(base_arcs) != found:
            raise LibertyError("pin %s: clocked arcs %s in the base model, %s over the launch clocks"
                               % (name, sorted(base_arcs), sorted(found)))
        for key, timing in base_arcs.items():
            sources = [(model, arcs[key]) for model, arcs in launch_arcs if key in arcs]
            choose = min if key[2] == "early" else max
            for table_name in DELAY_TABLES:
                if timing.named(table_name):
                    edits.append(join_table(base, table_name, timing, sources, choose))
            joined += 1
    text = base.text
    for (start, end), values in sorted(edits, reverse=True):
        text = text[:start] + values + text[end:]
    return text, joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the model written with every launch clock")
    parser.add_argument("output")
    parser.add_argument("launches", nargs="+", help="one model for each launch clock")
    arguments = parser.parse_args()
    try:
        base = Model(arguments.base)
        launches = [Model(path) for path in arguments.launches]
        text, joined = join(base, launches)
    except (LibertyError, ValueError, OSError) as error:
        print("join_views: %s" % error, file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write(text)
    print("join_views: %d clocked output arcs joined over %d launch clocks into %s"
          % (joined, len(launches), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
