#!/usr/bin/env python3
"""Checks one level's hand-off folder against itself and against the final layout's timing."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_views import Library, read_lef, read_netlist_ports  # noqa: E402

CORNERS = ("slow", "typical", "fast")
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}


class Result:
    def __init__(self):
        self.failures = 0

    def report(self, passed, item, detail):
        print("%s %s: %s" % ("ok  " if passed else "FAIL", item, detail))
        if not passed:
            self.failures += 1


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# LEF PINS AS PORTS
def lef_ports(macro, result):
    ports = {}
    bits = {}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        base, bit = bus_of(pin.name)
        bits.setdefault(base, []).append((bit, pin.direction))
    for base, members in bits.items():
        directions = {direction for _, direction in members}
        indices = sorted(bit for bit, _ in members if bit is not None)
        scalar = any(bit is None for bit, _ in members)
        if scalar and indices:
            result.report(False, "LEF bus " + base, "both a plain pin and bits")
        if indices and indices != list(range(len(indices))):
            result.report(False, "LEF bus " + base, "bits are not 0 to %d" % (len(indices) - 1))
        direction = directions.pop().lower() if len(directions) == 1 else "mixed"
        ports[base] = (direction, len(indices) if indices else 1)
    return ports


def compare_ports(name, reference, other, result):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    differing = sorted(port for port in set(reference) & set(other) if reference[port] != other[port])
    detail = "%d ports agree with the LEF" % (len(reference) - len(differing))
    problems = []
    if missing:
        problems.append("missing " + " ".join(missing[:8]))
    if extra:
        problems.append("not in the LEF " + " ".join(extra[:8]))
    for port in differing[:8]:
        problems.append("%s is %s %d in the LEF and %s %d here" % (port, *reference[port], *other[port]))
    result.report(not problems, name + " ports", "; ".join(problems) if problems else detail)


# LAYERS
def check_layers(macro, signal_top, supply_layers, result):
    signal_over = []
    supply_off = []
    for pin in macro.pins.values():
        layers = {shape[0] for shape in pin.shapes}
        if not layers:
            signal_over.append(pin.name + " has no shape")
        if pin.use in ("POWER", "GROUND"):
            supply_off += ["%s on %s" % (pin.name, layer) for layer in sorted(layers - set(supply_layers))]
        else:
            signal_over += ["%s on %s" % (pin.name, layer) for layer in sorted(layers)
                            if layer_number(layer) is None or layer_number(layer) > signal_top]
    result.report(not signal_over, "signal pin layers", "; ".join(signal_over[:8]) if signal_over
                  else "every signal shape on M%d or below" % signal_top)
    result.report(not supply_off, "supply pin layers", "; ".join(supply_off[:8]) if supply_off
                  else "every supply shape on " + " and ".join(supply_layers))
    for supply, (use, _) in SUPPLIES.items():
        pin = macro.pins.get(supply)
        result.report(pin is not None and pin.use == use, "supply pin " + supply,
                      "USE %s" % (pin.use if pin else "missing"))


# PIN ORDER
def edge_of(shape, size):
    _, x_low, y_low, x_high, y_high = shape
    width, height = size
    touching = []
    if abs(y_low) < 1e-6:
        touching.append("S")
    if abs(y_high - height) < 1e-6:
        touching.append("N")
    if abs(x_low) < 1e-6:
        touching.append("W")
    if abs(x_high - width) < 1e-6:
        touching.append("E")
    return touching


def check_pin_order(macro, path, result):
    rows = {}
    with open(path) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "pin":
                continue
            if len(fields) != 7:
                result.report(False, "pin order", "unparsed line: " + line.strip())
                continue
            name, direction, edge, layer, x_centre, y_centre, position = fields
            if name in rows:
                result.report(False, "pin order", name + " listed twice")
            rows[name] = (direction, edge, layer, float(x_centre), float(y_centre), int(position))
    signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(set(signals) - set(rows)):
        problems.append(name + " missing")
    for name in sorted(set(rows) - set(signals)):
        problems.append(name + " not in the LEF")
    by_edge = {}
    for name in sorted(set(rows) & set(signals)):
        direction, edge, layer, x_centre, y_centre, position = rows[name]
        pin = signals[name]
        if len(pin.shapes) != 1:
            problems.append("%s has %d shapes in the LEF" % (name, len(pin.shapes)))
            continue
        shape = pin.shapes[0]
        centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        if direction != pin.direction.lower():
            problems.append("%s direction %s, LEF %s" % (name, direction, pin.direction))
        if layer != shape[0]:
            problems.append("%s layer %s, LEF %s" % (name, layer, shape[0]))
        if abs(x_centre - centre[0]) > 0.0005 or abs(y_centre - centre[1]) > 0.0005:
            problems.append("%s centre (%.3f, %.3f), LEF (%.3f, %.3f)" % (name, x_centre, y_centre, *centre))
        if edge_of(shape, macro.size) != [edge]:
            problems.append("%s edge %s, LEF shape touches %s" % (name, edge, ",".join(edge_of(shape, macro.size))))
        along = centre[0] if edge in ("S", "N") else centre[1]
        by_edge.setdefault(edge, []).append((along, position, name))
    for edge, pins in by_edge.items():
        expected = [name for _, _, name in sorted(pins)]
        listed = [name for _, _, name in sorted(pins, key=lambda item: item[1])]
        positions = sorted(position for _, position, _ in pins)
        if positions != list(range(1, len(pins) + 1)) or expected != listed:
            problems.append("edge %s: order does not follow the LEF's coordinates" % edge)
    result.report(not problems, "pin order", "; ".join(problems[:8]) if problems
                  else "%d pins agree with the LEF in edge, layer, centre and order" % len(rows))


# TIMING AGAINST THE LAYOUT
def read_measured(path):
    measured = {"input": {}, "output": {}, "clock": {}}
    conditions = None
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "CONDITIONS":
                conditions = dict(zip(fields[1::2], fields[2::2]))
            elif fields[0] == "INPUT":
                measured["input"][fields[1]] = (fields[3], fields[5])
            elif fields[0] == "OUTPUT":
                measured["output"][fields[1]] = (fields[3], fields[5])
            elif fields[0] == "CLOCK":
                measured["clock"][(fields[1], fields[2])] = (float(fields[4]), float(fields[6]))
            else:
                raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
    if conditions is None:
        raise ValueError("%s: no CONDITIONS line" % path)
    return conditions, measured


def liberty_port_figures(library, pin_group, lookup):
    """Setup, hold, latest and earliest clock-to-output of one pin, or None where it has no arc."""
    # An output's tables count the pin's own capacitance into the load, as a reader of the view does.
    conditions = dict(lookup)
    conditions["total_output_net_capacitance"] += float(pin_group.attributes.get("capacitance", 0))
    setups, holds, latest, earliest = [], [], [], []
    for timing in pin_group.children("timing"):
        kind = timing.attributes.get("timing_type")
        if kind == "setup_rising":
            setups += [table.at(conditions) for table in library.tables(timing, ("rise_constraint", "fall_constraint"))]
        elif kind == "hold_rising":
            holds += [table.at(conditions) for table in library.tables(timing, ("rise_constraint", "fall_constraint"))]
        elif kind == "rising_edge":
            values = [table.at(conditions) for table in library.tables(timing, ("cell_rise", "cell_fall"))]
            latest += values
            earliest += values
        elif kind in ("combinational", "falling_edge", "setup_falling", "hold_falling"):
            raise ValueError("%s: %s arc, which the check does not judge" % (pin_group.name, kind))
    return (max(setups) if setups else None, max(holds) if holds else None,
            max(latest) if latest else None, min(earliest) if earliest else None)


def compare(label, model, measured, tolerance, worst):
    if model is None and measured == "none":
        return None
    if model is None or measured == "none":
        return "%s: %s in the view, %s in the layout" % (label, "none" if model is None else "%.2f" % model,
                                                         measured)
    difference = model - float(measured)
    worst[0] = max(worst[0], abs(difference))
    if abs(difference) > tolerance:
        return "%s: %.2f in the view, %s in the layout" % (label, model, measured)
    return None


def check_timing(library, cell, corner, measured_path, tolerance, result):
    conditions, measured = read_measured(measured_path)
    lookup = {
        "related_pin_transition": float(conditions["clock_slew"]),
        "input_net_transition": float(conditions["clock_slew"]),
        "constrained_pin_transition": float(conditions["data_slew"]),
        "total_output_net_capacitance": float(conditions["load"]),
    }
    problems = []
    worst = [0.0]
    arcs = 0
    for name, (direction, _, members) in library.pins(cell).items():
        if name == "clk":
            continue
        for member in members:
            setup, hold, latest, earliest = liberty_port_figures(library, member, lookup)
            if direction == "input":
                if member.name not in measured["input"]:
                    problems.append(member.name + " not measured")
                    continue
                measured_setup, measured_hold = measured["input"][member.name]
                found = [compare(member.name + " setup", setup, measured_setup, tolerance, worst),
                         compare(member.name + " hold", hold, measured_hold, tolerance, worst)]
            else:
                if member.name not in measured["output"]:
                    problems.append(member.name + " not measured")
                    continue
                measured_latest, measured_earliest = measured["output"][member.name]
                found = [compare(member.name + " latest output", latest, measured_latest, tolerance, worst),
                         compare(member.name + " earliest output", earliest, measured_earliest, tolerance, worst)]
            arcs += sum(value is not None for value in (setup, hold, latest, earliest))
            problems += [problem for problem in found if problem]
    if not arcs:
        problems.append("no timing arcs in the view")
    if problems:
        detail = "; ".join(problems[:6])
        if len(problems) > 6:
            detail += " and %d more" % (len(problems) - 6)
    else:
        detail = "%d arcs within %.1f ps of the layout (largest difference %.2f ps)" % (arcs, tolerance, worst[0])
    result.report(not problems, "%s port timing" % corner, detail)

    # Clock insertion: the view's clock tree paths against the latest and earliest sink of any clock
    clock_pin = library.pins(cell)["clk"][2][0]
    model = {}
    for timing in clock_pin.children("timing"):
        kind = timing.attributes.get("timing_type")
        if kind in ("max_clock_tree_path", "min_clock_tree_path"):
            for table_kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                tables = library.tables(timing, (table_kind,))
                if tables:
                    model[(kind, edge)] = tables[0].at(lookup)
    insertion_problems = []
    figures = []
    for edge in ("rise", "fall"):
        edge_figures = [value for (clock, clock_edge), value in measured["clock"].items() if clock_edge == edge]
        if not edge_figures or ("max_clock_tree_path", edge) not in model or ("min_clock_tree_path", edge) not in model:
            insertion_problems.append("no %s insertion in the view or the layout" % edge)
            continue
        latest = max(late for _, late in edge_figures)
        earliest = min(early for early, _ in edge_figures)
        for label, view, layout in (("latest", model[("max_clock_tree_path", edge)], latest),
                                    ("earliest", model[("min_clock_tree_path", edge)], earliest)):
            figures.append("%s %s %.2f/%.2f" % (edge, label, view, layout))
            if abs(view - layout) > tolerance:
                insertion_problems.append("%s %s insertion %.2f ps in the view, %.2f ps in the layout"
                                          % (edge, label, view, layout))
    result.report(not insertion_problems, "%s clock insertion" % corner,
                  "; ".join(insertion_problems) if insertion_problems
                  else "view/layout in ps: " + ", ".join(figures))


# WITHDRAWN SHAPES
def check_withdrawn(folder, result):
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_withdrawn.sh")
    run = subprocess.run([script] + files, capture_output=True, text=True)
    lines = [line for line in run.stderr.splitlines() if line.strip()]
    result.report(run.returncode == 0, "withdrawn shapes",
                  " ".join(lines[:4]) if run.returncode else "none named in %d files" % len(files))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", help="the level's hand-off folder")
    parser.add_argument("--timing", required=True, help="folder of the layout's timing per corner")
    parser.add_argument("--signal-top", type=int, required=True, help="highest metal of the signal pins")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--pin-order", help="the pin order file to hold to the LEF")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--also", nargs="*", default=[], help="further files that the folder must hold")
    arguments = parser.parse_args()

    level = arguments.level
    folder = arguments.folder
    result = Result()
    expected = ["%s.gds" % level, "%s.lef" % level, "%s.v" % level, "%s.spef" % level,
                "%s_func.sdc" % level, "%s_shift.sdc" % level] + ["%s_%s.lib" % (level, corner) for corner in CORNERS]
    if arguments.pin_order:
        expected.append(os.path.basename(arguments.pin_order))
    expected += arguments.also
    missing = [name for name in expected if not os.path.isfile(os.path.join(folder, name))
               or not os.path.getsize(os.path.join(folder, name))]
    result.report(not missing, "views", "missing " + " ".join(missing) if missing else "%d files" % len(expected))
    if missing:
        print("HANDOFF %s FAIL" % level)
        return 1

    macros = read_lef(os.path.join(folder, level + ".lef"))
    if level not in macros or macros[level].size is None:
        result.report(False, "LEF", "no macro %s with a size" % level)
        print("HANDOFF %s FAIL" % level)
        return 1
    macro = macros[level]
    reference = lef_ports(macro, result)
    compare_ports("netlist", reference, read_netlist_ports(os.path.join(folder, level + ".v"), level), result)

    libraries = {}
    for corner in CORNERS:
        library = Library(os.path.join(folder, "%s_%s.lib" % (level, corner)))
        libraries[corner] = library
        if level not in library.cells:
            result.report(False, corner + " Liberty", "no cell " + level)
            continue
        pins = {name: (direction, width) for name, (direction, width, _) in library.pins(level).items()}
        compare_ports(corner + " Liberty", reference, pins, result)
        supplies = library.supplies(level)
        wanted = {name: pg_type for name, (_, pg_type) in SUPPLIES.items()}
        result.report(supplies == wanted, corner + " Liberty supplies",
                      " ".join("%s %s" % item for item in sorted(supplies.items())))
        if library.time_unit != "1ps":
            result.report(False, corner + " Liberty time unit", library.time_unit or "missing")

    check_layers(macro, arguments.signal_top, arguments.supply_layers, result)
    if arguments.pin_order:
        check_pin_order(macro, os.path.join(folder, os.path.basename(arguments.pin_order)), result)

    for corner, library in libraries.items():
        if level in library.cells:
            check_timing(library, level, corner, os.path.join(arguments.timing, "%s_%s.txt" % (level, corner)),
                         arguments.tolerance, result)

    check_withdrawn(folder, result)
    print("HANDOFF %s %s" % (level, "FAIL" if result.failures else "PASS"))
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
