#!/usr/bin/env python3
"""Writes a copy of the hand-off with one output's clock-to-output arcs made later in one view."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="the engine's hand-off folder")
    parser.add_argument("output", help="the folder of the copy")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--pin", default="record_data[5]")
    parser.add_argument("--shift", type=float, default=5.0)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    view_name = "match_engine_%s.lib" % arguments.corner
    for name in os.listdir(arguments.handoff):
        target = os.path.join(arguments.output, name)
        if name != view_name and not os.path.lexists(target):
            os.symlink(os.path.abspath(os.path.join(arguments.handoff, name)), target)

    with open(os.path.join(arguments.handoff, view_name)) as source:
        text = source.read()
    start = text.find('pin("%s") {' % arguments.pin)
    if start < 0:
        print("shift_view_arc: no pin %s in %s" % (arguments.pin, view_name), file=sys.stderr)
        return 1
    end = text.find("\n    pin(", start + 1)
    pin_text = text[start:end]

    def shift_values(match):
        rows = re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%.4f" % (float(number.group(0)) + arguments.shift),
                      match.group(2))
        return match.group(1) + rows

    shifted, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{\n(?: index_\d\([^)]*\);\n)*\s*values)(\([^)]*\))",
                             shift_values, pin_text)
    if not count:
        print("shift_view_arc: pin %s has no delay table" % arguments.pin, file=sys.stderr)
        return 1
    with open(os.path.join(arguments.output, view_name), "w") as output:
        output.write(text[:start] + shifted + text[end:])
    print("shift_view_arc: %d tables of %s moved by %+.1f ps in %s" % (count, arguments.pin, arguments.shift,
                                                                   view_name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
