#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

from check_gds import OUTLINE_LAYER, cell_content, read_layer_map, same_content

# Only the orientations of the trial, in DEF and in the trial's own notation
ORIENTATIONS = {"N": db.DTrans.R0, "R0": db.DTrans.R0, "FS": db.DTrans.M0, "MX": db.DTrans.M0}


def read_def_placements(path, cell):
    """Lower-left corner and orientation of every instance of one cell in a DEF, in um."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise SystemExit("%s: no UNITS or COMPONENTS section" % path)
    scale = float(units.group(1))
    placements = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] != cell:
            continue
        match = re.search(r"\+\s*(?:FIXED|FIRM|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not match:
            raise SystemExit("%s: %s is not placed" % (path, words[1]))
        placements.append((words[1], float(match.group(1)) / scale, float(match.group(2)) / scale, match.group(3)))
    return placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("--library", nargs="+", required=True, help="the platform's cell GDS")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--def", dest="def_file", help="trial DEF that places the engines")
    parser.add_argument("--place", nargs=4, action="append", default=[],
                        metavar=("INSTANCE", "X", "Y", "ORIENTATION"),
                        help="lower-left corner of the placed outline in um")
    parser.add_argument("--top", default="drop_in_trial")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if arguments.def_file:
        placements = read_def_placements(arguments.def_file, arguments.cell)
    else:
        placements = [(name, float(x), float(y), orientation) for name, x, y, orientation in arguments.place]
    if not placements:
        raise SystemExit("no placement of %s given" % arguments.cell)

    # PLATFORM CELLS FIRST
    # A cell that the engine shares with the platform keeps the platform's copy, once both are
    # seen to hold the same geometry. Reading the engine with the default option would add its
    # shapes to the platform's cell a second time.
    layout = db.Layout()
    for path in arguments.library:
        layout.read(path)
    engine_layout = db.Layout()
    engine_layout.read(arguments.gds)
    for cell in engine_layout.each_cell():
        library_cell = layout.cell(cell.name)
        if library_cell is not None and not same_content(cell_content(engine_layout, cell), cell_content(layout, library_cell)):
            raise SystemExit("FAIL clash: cell %s of %s differs from the platform's" % (cell.name, arguments.gds))
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(arguments.gds, options)
    engine = layout.cell(arguments.cell)
    if engine is None:
        raise SystemExit("no cell %s in %s" % (arguments.cell, arguments.gds))
    outline_layer = db.LayerInfo(*read_layer_map(arguments.technology)[OUTLINE_LAYER])
    outline_index = layout.find_layer(outline_layer)
    outlines = list(engine.shapes(outline_index).each()) if outline_index is not None else []
    if len(outlines) != 1:
        raise SystemExit("%s has %d outline shapes on %s" % (arguments.cell, len(outlines), outline_layer))
    outline = outlines[0].dbbox()

    # ENGINES
    top = layout.create_cell(arguments.top)
    lines = []
    for name, x, y, orientation in placements:
        if orientation not in ORIENTATIONS:
            raise SystemExit("%s: orientation %s is not one of the trial's" % (name, orientation))
        rotation = db.DTrans(ORIENTATIONS[orientation])
        corner = (rotation * outline).p1
        placement = db.DTrans(ORIENTATIONS[orientation], x - corner.x, y - corner.y)
        instance = top.insert(db.DCellInstArray(engine.cell_index(), placement))
        instance.set_property(1, name)
        lines.append("instance %s %s at %.3f %.3f (%s), outline %s um"
                     % (name, orientation, x, y, placement, placement * outline))

    # Library cells that nothing places would stand as extra top cells.
    keep = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])
    layout.write(arguments.output)

    # REPORT
    check = db.Layout()
    check.read(arguments.output)
    pairs = sorted((info.layer, info.datatype) for info in check.layer_infos())
    lines = ["top cells %s" % " ".join(cell.name for cell in check.top_cells()),
             "cells %d" % check.cells(),
             "extent %s um" % check.top_cell().dbbox()] + lines + \
            ["layers %d: %s" % (len(pairs), " ".join("%d/%d" % pair for pair in pairs))]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if len(check.top_cells()) != 1 or check.top_cell().name != arguments.top:
        raise SystemExit("FAIL merge: top cells %s" % " ".join(cell.name for cell in check.top_cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
