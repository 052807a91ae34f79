#!/usr/bin/env python3
"""Copies a LEF abstract with one pin's shapes moved, for the trial's failing cases."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pin")
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.lef).read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif inside and words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shifted = (x0 + arguments.dx, y0 + arguments.dy, x1 + arguments.dx, y1 + arguments.dy)
            indent = re.match(r"\s*", line).group(0)
            lines[index] = indent + "RECT  %.3f %.3f %.3f %.3f ;" % shifted
            moved += 1
    if moved == 0:
        raise SystemExit("pin %s has no shape in %s" % (arguments.pin, arguments.lef))
    lines.insert(0, "# Written by tests/cases/drop_in/move_pin.py from %s, pin %s moved by (%.3f, %.3f) um" % (
        arguments.lef, arguments.pin, arguments.dx, arguments.dy))
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
