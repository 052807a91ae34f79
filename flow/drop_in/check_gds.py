#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from handoff_views import read_lef  # noqa: E402

OUTLINE_LAYER = "DIEAREA"


# LAYER MAP
def read_layer_map(technology):
    """Names of the LEF/DEF layer map as {name: (layer, datatype)}, e.g. M5.LABEL."""
    root = ElementTree.parse(technology).getroot()
    text = root.find("reader-options/lefdef/layer-map").text
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise ValueError("%s: no LEF/DEF layer map" % technology)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_layer_names(properties):
    """Names that the layer properties give, as {(layer, datatype): name}."""
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)@1", source.strip())
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            names[(int(match.group(1)), int(match.group(2)))] = label.strip()
    return names


def layer_index(layout, pair):
    return layout.find_layer(db.LayerInfo(*pair))


# LEF HEADER
def read_placement_fields(path, cell):
    """ORIGIN and FOREIGN of one macro, which the shared LEF reader leaves out."""
    origin = (0.0, 0.0)
    foreign = None
    inside = False
    with open(path) as lef:
        for raw in lef:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == cell
            elif inside and words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif inside and words[0] == "FOREIGN":
                point = tuple(float(word) for word in words[2:4]) or (0.0, 0.0)
                foreign = (words[1], point)
            elif inside and words[:2] == ["END", cell]:
                break
    return origin, foreign


# CELL CONTENT
def cell_content(layout, cell):
    """Merged geometry and texts of a cell with its children, by layer and datatype."""
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(cell.begin_shapes_rec(index))
        shapes.merge()
        texts = set()
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                text = shape.text.transformed(iterator.trans())
                texts.add((text.string, text.trans.disp.x, text.trans.disp.y))
            iterator.next()
        if not shapes.is_empty() or texts:
            content[(info.layer, info.datatype)] = (shapes, texts)
    return content


def shape_counts(layout, cell):
    """Every shape of the cell itself, counted, so that a shape written twice shows."""
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            counts[(info.layer, info.datatype, str(shape))] += 1
    return counts


def same_content(first, second):
    if set(first) != set(second):
        return False
    for key, (shapes, texts) in first.items():
        other_shapes, other_texts = second[key]
        if texts != other_texts or not (shapes ^ other_shapes).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("cell")
    parser.add_argument("--library", nargs="+", required=True, help="the platform's cell GDS")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)

    def fail(text):
        failures.append(text)
        lines.append("FAIL " + text)

    layer_map = read_layer_map(arguments.technology)
    layer_names = read_layer_names(arguments.layer_properties)
    map_names = {pair: name for name, pair in layer_map.items()}

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    top_cells = layout.top_cells()

    # SUMMARY
    note("gds %s" % arguments.gds)
    note("database unit %g um" % dbu)
    note("cells %d" % layout.cells())
    note("top cells %s" % " ".join(sorted(cell.name for cell in top_cells)))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    note("empty cells %d%s" % (len(empty), (" (%s)" % " ".join(empty)) if empty else ""))
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        name = layer_names.get(pair) or map_names.get(pair)
        note("layer %d/%d %s shapes %d" % (info.layer, info.datatype, name or "not in the layer map", count))

    if len(top_cells) != 1 or top_cells[0].name != arguments.cell:
        fail("top: the GDS has top cells %s, expected exactly %s"
             % (" ".join(cell.name for cell in top_cells) or "none", arguments.cell))
    top = layout.cell(arguments.cell)
    if top is None:
        raise SystemExit("FAIL top: no cell %s in %s" % (arguments.cell, arguments.gds))

    # CELL NAMES AGAINST THE PLATFORM
    library_cells = {}
    for path in arguments.library:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - dbu) > 1e-12:
            fail("clash: %s has a database unit of %g um, the engine %g um" % (path, library.dbu, dbu))
            continue
        for cell in library.each_cell():
            if cell.name in library_cells:
                fail("clash: platform cell %s is in both %s and %s" % (cell.name, library_cells[cell.name][0], path))
            library_cells[cell.name] = (path, library, cell)
    shared = 0
    repeated_cells = 0
    for cell in layout.each_cell():
        counts = shape_counts(layout, cell)
        if cell.name in library_cells:
            path, library, library_cell = library_cells[cell.name]
            if same_content(cell_content(layout, cell), cell_content(library, library_cell)):
                shared += 1
            else:
                fail("clash: cell %s of the engine's GDS differs from the cell of that name in %s"
                     % (cell.name, os.path.basename(path)))
            counts.subtract(shape_counts(library, library_cell))
        else:
            counts.subtract(dict.fromkeys(counts, 1))
        repeated = sum(count for count in counts.values() if count > 0)
        if repeated:
            repeated_cells += 1
            fail("repeat: cell %s of the engine's GDS holds %d of its shapes twice" % (cell.name, repeated))
    own = layout.cells() - shared
    note("platform cells %d, shared with the engine %d, engine cells of its own %d, cells with repeated shapes %d"
         % (len(library_cells), shared, own, repeated_cells))

    # OUTLINE
    macro = read_lef(arguments.lef).get(arguments.cell)
    if macro is None or macro.size is None:
        raise SystemExit("FAIL outline: no macro %s with a SIZE in %s" % (arguments.cell, arguments.lef))
    origin, foreign = read_placement_fields(arguments.lef, arguments.cell)
    if foreign is None or foreign[0] != arguments.cell or foreign[1] != (0.0, 0.0):
        fail("outline: LEF FOREIGN is %s, expected %s 0 0" % (foreign, arguments.cell))
    if origin != (0.0, 0.0):
        fail("outline: LEF ORIGIN is %g %g, expected 0 0" % origin)
    expected = db.Box(-round(origin[0] / dbu), -round(origin[1] / dbu),
                      round((macro.size[0] - origin[0]) / dbu), round((macro.size[1] - origin[1]) / dbu))
    outline_index = layer_index(layout, layer_map[OUTLINE_LAYER])
    outlines = [shape.bbox() for shape in top.shapes(outline_index).each()] if outline_index is not None else []
    if len(outlines) != 1:
        fail("outline: %s has %d shapes on %s (%d/%d), expected one"
             % (arguments.cell, len(outlines), OUTLINE_LAYER, *layer_map[OUTLINE_LAYER]))
    elif outlines[0] != expected:
        fail("outline: %s box %s um differs from the LEF SIZE %g by %g at ORIGIN %g %g"
             % (OUTLINE_LAYER, outlines[0].to_dtype(dbu), *macro.size, *origin))
    if not top.bbox().inside(expected):
        fail("outline: the GDS's extent %s um leaves the LEF outline %s um"
             % (top.bbox().to_dtype(dbu), expected.to_dtype(dbu)))
    note("outline %s (%d/%d) %s um, extent %s um, LEF SIZE %g BY %g ORIGIN %g %g"
         % (OUTLINE_LAYER, *layer_map[OUTLINE_LAYER],
            outlines[0].to_dtype(dbu) if outlines else "none", top.bbox().to_dtype(dbu), *macro.size, *origin))

    # PINS AND LABELS
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.text.trans.disp
            labels.setdefault(shape.text.string, []).append(((info.layer, info.datatype), point))
    checked_shapes = 0
    checked_pins = 0
    found_labels = 0
    for pin in sorted(macro.pins.values(), key=lambda pin: pin.name):
        checked_pins += 1
        inside = False
        placed = []
        for layer, *rectangle in pin.shapes:
            if layer not in layer_map or layer + ".LABEL" not in layer_map or layer + ".PIN" not in layer_map:
                fail("pin: %s is on %s, which the layer map does not name with a label and a pin datatype"
                     % (pin.name, layer))
                continue
            checked_shapes += 1
            box = db.Box(*(round(value / dbu) for value in rectangle))
            placed.append((layer_map[layer + ".LABEL"], box))
            for purpose in ("", ".PIN"):
                pair = layer_map[layer + purpose]
                index = layer_index(layout, pair)
                cover = db.Region(top.begin_shapes_rec_touching(index, box)) if index is not None else db.Region()
                if not (db.Region(box) - cover).is_empty():
                    fail("pin: %s shape %s um on %s is not covered by %d/%d"
                         % (pin.name, box.to_dtype(dbu), layer, *pair))
        for pair, point in labels.get(pin.name, []):
            homes = [box for label_pair, box in placed if label_pair == pair]
            if any(box.contains(point) for box in homes):
                inside = True
                found_labels += 1
            else:
                fail("label: %s at %s um on %d/%d lies outside its LEF shapes on that layer"
                     % (pin.name, point.to_dtype(dbu), *pair))
        if not inside and placed:
            fail("label: pin %s has no label inside its LEF shape on %s"
                 % (pin.name, " ".join(sorted({layer for layer, *rest in pin.shapes}))))
    for name in sorted(set(labels) - set(macro.pins)):
        for pair, point in labels[name]:
            fail("label: %s at %s um on %d/%d names no LEF pin" % (name, point.to_dtype(dbu), *pair))
    note("pins %d with %d shapes, labels inside them %d, top cell labels %d"
         % (checked_pins, checked_shapes, found_labels, sum(len(found) for found in labels.values())))

    lines.append("GDS CHECK %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("layer ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
