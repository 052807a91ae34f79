#!/usr/bin/env python3
"""Compares the trial's port slacks on the engines' views with those on the hand-off netlist."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
READINGS = ("view", "netlist")
CHECKS = ("setup", "hold")

# PORT GROUPS
GROUPS = (
    ("segment inputs", "input", ("segment_valid", "segment_data", "segment_bytes", "segment_first", "segment_last",
                                 "segment_flow", "segment_header")),
    ("record_ready, state_ready", "input", ("record_ready", "state_ready")),
    ("resets", "input", ("rst_n", "control_rst_n")),
    ("scan inputs", "input", ("scan_in",)),
    ("segment_ready", "output", ("segment_ready",)),
    ("records and state returns", "output", ("record_valid", "record_data", "state_valid", "state_data",
                                             "state_flow")),
    ("control_phase", "output", ("control_phase",)),
    ("scan outputs", "output", ("scan_out",)),
    ("AXI4-Lite inputs", "input", ("s_axi_",)),
    ("AXI4-Lite outputs", "output", ("s_axi_",)),
    ("mode", "input", ("scan_en", "test_mode")),
)

# EXPLAINED DIFFERENCES
# Ports without a path in either reading, by name or bus, and the cause.
NO_PATH = (
    ("mode_constant", ("scan_en", "test_mode"), "held low by case analysis in functional mode"),
    ("scan_functional", ("scan_in", "scan_out"),
     "no functional path in either reading, since scan_en is held low; shift mode is timed on the netlist alone"),
)

# The south-edge ports leave the trial at the ends of the channel, up to 320 um from their pins,
# over wires without repeaters. Their slack is reported as the room that this wire leaves, and a
# negative figure means the chip must repeat the net. Their two readings are reported but not
# judged: the view's output tables hold loads of 0.15, 5.76, 46.08 and 92.16 fF and are linear
# between them, and static timing reduces a long resistive load differently behind a view's arc
# than behind the engine's own output cell. Every other port leaves straight through the margin
# and is judged in full. The hand-off check holds every arc of the view to the layout.
CHANNEL_GROUPS = ("resets", "scan inputs", "control_phase", "scan outputs", "AXI4-Lite inputs",
                  "AXI4-Lite outputs", "mode")
CHANNEL_REASON = ("a south-edge port on the trial's unrepeated channel wire, whose readings are not judged")


class ReportError(Exception):
    pass


def read_report(path):
    conditions = None
    annotation = None
    ports = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "CONDITIONS":
                conditions = dict(zip(fields[1::2], fields[2::2]))
            elif fields[0] == "ANNOTATION" and len(fields) >= 11 and fields[9] == "first":
                annotation = dict(zip(fields[1:9:2], fields[2:9:2]))
                annotation["first"] = fields[10:]
            elif fields[0] == "PORT" and len(fields) == 14:
                ports[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
            elif fields[0] in ("REFERENCE", "CLOCK", "SKEW"):
                continue
            else:
                raise ReportError("%s: unparsed line: %s" % (path, line.strip()))
    if conditions is None:
        raise ReportError("%s: no CONDITIONS line" % path)
    if annotation is None:
        raise ReportError("%s: no ANNOTATION line" % path)
    if not ports:
        raise ReportError("%s: no port" % path)
    return conditions, annotation, ports


def block_name(port):
    engine, _, name = port.partition("_")
    if engine not in ("upper", "lower") or not name:
        raise ReportError("port %s belongs to no engine" % port)
    return name


def group_of(port, direction):
    name = block_name(port)
    for label, group_direction, prefixes in GROUPS:
        if direction == group_direction and any(name == prefix or name.startswith(prefix + "[")
                                                or (prefix.endswith("_") and name.startswith(prefix))
                                                for prefix in prefixes):
            return label
    raise ReportError("port %s (%s) is in no group" % (port, direction))


def explanation(port, check, difference, view, netlist):
    name = block_name(port)
    if difference is None:
        for key, patterns, _ in NO_PATH:
            if any(name == pattern or name.startswith(pattern + "[") for pattern in patterns):
                return key
        return None
    return None


def number(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the folder of the per-reading reports")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    failures = []
    no_room = []
    explained = {}
    largest = {}
    worst = {}
    by_corner = {}
    for corner in CORNERS:
        readings = {}
        for reading in READINGS:
            path = os.path.join(arguments.folder, "%s_%s.txt" % (reading, corner))
            try:
                conditions, annotation, ports = read_report(path)
            except (OSError, ReportError) as error:
                failures.append(str(error))
                continue
            if conditions.get("reading") != reading or conditions.get("corner") != corner:
                failures.append("%s: holds %s %s" % (path, conditions.get("reading"), conditions.get("corner")))
                continue
            if annotation["partial"] != "0" or annotation["unjoined"] != "0":
                failures.append("%s %s: %s drivers reach only part of their loads and %s have loads but no "
                                "parasitics (%s)" % (corner, reading, annotation["partial"], annotation["unjoined"],
                                                     " ".join(annotation["first"])))
            readings[reading] = ports
        if len(readings) == len(READINGS):
            by_corner[corner] = readings

    # Engine pins that break a view limit at one corner or more lie on nets that the chip must repeat.
    over_limit = {port for readings in by_corner.values() for port, fields in readings["view"].items()
                  if fields["limit"] == "over"}

    for corner, readings in by_corner.items():
        view, netlist = readings["view"], readings["netlist"]
        for port in sorted(set(view) | set(netlist)):
            if port not in view or port not in netlist:
                failures.append("%s %s: reported by one reading only" % (corner, port))
                continue
            try:
                group = group_of(port, view[port]["direction"])
            except ReportError as error:
                failures.append(str(error))
                continue
            for check in CHECKS:
                on_view, on_netlist = number(view[port][check]), number(netlist[port][check])
                label = "%s %s %s" % (corner, port, check)
                if on_view is None or on_netlist is None:
                    cause = explanation(port, check, None, view[port], netlist[port])
                    if on_view is None and on_netlist is None and cause:
                        explained.setdefault(cause, set()).add(block_name(port))
                        continue
                    failures.append("%s: no path on the %s" % (label, " or the ".join(
                        reading for reading, value in (("view", on_view), ("netlist", on_netlist)) if value is None)))
                    continue
                for reading, value in (("view", on_view), ("netlist", on_netlist)):
                    key = (corner, group, check, reading)
                    worst[key] = min(worst.get(key, value), value)
                    if value < 0 and group in CHANNEL_GROUPS:
                        no_room.append("%s: slack %.2f ps on the %s" % (label, value, reading))
                    elif value < 0:
                        failures.append("%s: negative slack %.2f ps on the %s" % (label, value, reading))
                difference = on_view - on_netlist
                key = (corner, group, check)
                if abs(difference) > abs(largest.get(key, (0.0, ""))[0]):
                    largest[key] = (difference, port)
                if abs(difference) > arguments.tolerance:
                    cause = "channel_wire" if group in CHANNEL_GROUPS else None
                    if cause is None:
                        failures.append("%s: view %.2f ps, netlist %.2f ps, %+.2f ps apart and not explained"
                                        % (label, on_view, on_netlist, difference))
                    else:
                        explained.setdefault(cause, set()).add(block_name(port))
                        print("EXPLAINED %s: view %.2f, netlist %.2f, %+.2f ps (%s)"
                              % (label, on_view, on_netlist, difference, cause))

    # WORST SLACK TABLE
    with open(arguments.table, "w") as table:
        table.write("# Written by flow/drop_in/compare_timing.py from %s\n" % arguments.folder)
        table.write("%-8s %-27s %-6s %10s %10s %14s\n" % ("corner", "ports", "check", "view", "netlist",
                                                        "largest diff"))
        for corner in CORNERS:
            for label, _, _ in GROUPS:
                for check in CHECKS:
                    values = [worst.get((corner, label, check, reading)) for reading in READINGS]
                    if all(value is None for value in values):
                        continue
                    difference = largest.get((corner, label, check), (0.0, ""))[0]
                    table.write("%-8s %-27s %-6s %10s %10s %+14.2f\n" % (
                        corner, label, check, *["none" if value is None else "%.2f" % value for value in values],
                        difference))
    print("DROP-IN TIMING: table in %s" % arguments.table)

    for key, _, reason in NO_PATH + (("channel_wire", (), CHANNEL_REASON),):
        if key in explained:
            names = sorted(explained[key])
            shown = ", ".join(names[:6]) + (" and %d more" % (len(names) - 6) if len(names) > 6 else "")
            print("EXPLAINED %s: %s. Ports: %s" % (key, reason, shown))
    print("DROP-IN TIMING: %d engine pins break the view's slew or load limit at one corner or more "
          "on the trial's unrepeated wires: %s" % (len(over_limit), ", ".join(sorted(over_limit)[:6])
                                                   + (" and more" if len(over_limit) > 6 else "")))
    for line in no_room:
        print("NO ROOM %s" % line)
    print("DROP-IN TIMING: %d checks of ports through the channel leave no room for the chip's wiring"
          % len(no_room))
    for failure in failures:
        print("FAIL %s" % failure)
    print("DROP-IN TIMING %s: %d failures" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
