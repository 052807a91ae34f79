#!/usr/bin/env python3
"""Compares the top's slack through each partition pin as its sign-off reads it (the
partitions' Liberty views) with flat timing (both netlists and every copy's parasitics).

The input is the folder that scripts/view_gap.tcl writes: view_CORNER.txt and flat_CORNER.txt
for SS, TT and FF. A gap is view minus flat, so a positive gap is slack that the views show and
flat timing does not. The report gives, for each corner and pin group, the count and the range
of the hold and setup gaps, and the pins whose hold gap is largest either way.

It fails where a file is missing or holds a line that it cannot read, where the two readings
list different pins, or where a pin has a path in one reading and none in the other. It sets no
bound on the gap: it says how far the views stand from flat timing, and the flat timing check
judges the slack itself.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
LINE = re.compile(r"^(\S+) (input|output) (none|-?\d+\.\d+) (none|-?\d+\.\d+) (\S+) (\S+)$")


def read(path):
    rows = {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                match = LINE.match(line.rstrip("\n"))
                if not match:
                    raise SystemExit(f"FAIL {path}:{number}: unreadable line: {line.rstrip()}")
                pin, direction, setup, hold, start, end = match.groups()
                rows[pin] = (direction, None if setup == "none" else float(setup),
                             None if hold == "none" else float(hold), start, end)
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    if not rows:
        raise SystemExit(f"FAIL {path}: no pins")
    return rows


def group_of(pin):
    port = pin.split("/", 1)[1]
    return re.sub(r"\[\d+\]$", "", port)


def span(values):
    if not values:
        return "no path"
    return f"{min(values):+7.2f} {max(values):+7.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--focus", action="append", default=[],
                        help="a glob of pins whose gaps are also given on their own")
    args = parser.parse_args()

    faults = 0
    for corner in CORNERS:
        view = read(f"{args.folder}/view_{corner}.txt")
        flat = read(f"{args.folder}/flat_{corner}.txt")
        if set(view) != set(flat):
            only = sorted(set(view) ^ set(flat))
            print(f"FAIL {corner}: the readings list different pins, first {only[:3]}")
            faults += 1
            continue
        groups = defaultdict(lambda: {"hold": [], "setup": []})
        hold_gaps = []
        for pin in sorted(view):
            v, f = view[pin], flat[pin]
            for index, kind in ((1, "setup"), (2, "hold")):
                if (v[index] is None) != (f[index] is None):
                    print(f"FAIL {corner} {pin}: {kind} path in one reading only")
                    faults += 1
                elif v[index] is not None:
                    gap = v[index] - f[index]
                    groups[(group_of(pin), v[0])][kind].append(gap)
                    if kind == "hold":
                        hold_gaps.append((gap, pin, v[index], f[index], f[3], f[4]))
        every_hold = [gap for gap, *_ in hold_gaps]
        every_setup = [g for entry in groups.values() for g in entry["setup"]]
        print(f"VIEW GAP {corner}: {len(view)} partition pins, hold gap {span(every_hold)} ps, "
              f"setup gap {span(every_setup)} ps (view minus flat, lowest and highest)")
        print(f"  {'group':28} {'dir':6} {'pins':>5}  {'hold gap':>15}  {'setup gap':>15}")
        for (group, direction), entry in sorted(groups.items(),
                                                key=lambda item: -max(item[1]["hold"] or [-1e9])):
            count = max(len(entry["hold"]), len(entry["setup"]))
            print(f"  {group:28} {direction:6} {count:5d}  {span(entry['hold']):>15}  "
                  f"{span(entry['setup']):>15}")
        for pattern in args.focus:
            chosen = [pin for pin in sorted(view) if fnmatch.fnmatchcase(pin, pattern)]
            if not chosen:
                print(f"FAIL {corner}: no pin matches {pattern}")
                faults += 1
                continue
            hold = [view[p][2] - flat[p][2] for p in chosen if view[p][2] is not None and flat[p][2] is not None]
            setup = [view[p][1] - flat[p][1] for p in chosen if view[p][1] is not None and flat[p][1] is not None]
            print(f"  {pattern}: {len(chosen)} pins, hold gap {span(hold)} ps, setup gap {span(setup)} ps")
        hold_gaps.sort()
        for label, chosen in (("views above flat", reversed(hold_gaps[-args.worst:])),
                              ("views below flat", hold_gaps[:args.worst])):
            print(f"  hold, {label}:")
            for gap, pin, v, f, start, end in chosen:
                print(f"    {gap:+6.2f}  {pin}  view {v:.2f}  flat {f:.2f}  {start} -> {end}")
    if faults:
        print(f"VIEW GAP FAIL: {faults} faults")
        return 1
    print("VIEW GAP: read at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
