#!/usr/bin/env python3
"""Fills the empty cells of hardened blocks in a streamed GDS from the blocks' own GDS files."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="streamed GDS, rewritten in place")
    parser.add_argument("blocks", nargs="+", help="GDS of each hardened block, its top cell named as the block")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    for path in arguments.blocks:
        block = db.Layout()
        block.read(path)
        tops = [cell.name for cell in block.top_cells()]
        if len(tops) != 1:
            sys.exit("FAIL %s has %d top cells" % (path, len(tops)))
        name = tops[0]
        placeholder = layout.cell(name)
        if placeholder is None:
            sys.exit("FAIL %s places no cell %s" % (arguments.gds, name))
        if not placeholder.is_empty() or placeholder.child_cells():
            sys.exit("FAIL the cell %s of %s is not empty" % (name, arguments.gds))

        # The block's copies of cells that the streamed layout already holds are skipped, so each
        # library cell keeps one set of shapes. The placeholder steps aside for the block's own top.
        placeholder.name = name + "__placeholder"
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, options)
        filled = layout.cell(name)
        for parent_index in list(placeholder.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == placeholder.cell_index():
                    instance.cell_index = filled.cell_index()
        placeholder.delete()
        print("GDS: %s filled from %s" % (name, path))
    layout.write(arguments.gds)


if __name__ == "__main__":
    main()
