#!/usr/bin/env python3
"""Mask layer comparison of two GDS files"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    sys.exit("compare_gds_layers: FAIL: the Python module klayout.db is missing")

METAL_LAYERS = re.compile(r"(Metal[1-5]|Via[1-4]|TopVia[12]|TopMetal[12])")
TEXT_PROPERTY = "text"
COLUMNS = ["layer", "gds", "class", "base_shapes", "eco_shapes", "differing", "result"]


def say(text):
    print(f"compare_gds_layers: {text}", flush=True)


class CompareError(Exception):
    pass


def default_layer_table():
    root = os.environ.get("PDK_ROOT")
    if not root:
        return None
    return Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def read_layer_table(path):
    """Return the kit's layer names by (layer, datatype), from a KLayout layer properties file."""
    if path is None:
        raise CompareError("PDK_ROOT is not set and no --layer-table was given")
    path = Path(path)
    if not path.is_file():
        raise CompareError(f"missing layer table {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"{path}: {error}") from None

    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        # Sources such as 8/0@1 name a layout by index, which is the only layout here.
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    metals = [name for name in names.values() if METAL_LAYERS.fullmatch(name.split(".")[0])]
    if not names or not metals:
        raise CompareError(f"{path}: {len(names)} layers, {len(metals)} of them metal or via")
    say(f"layer table {path}: {len(names)} layers, {len(metals)} of them metal or via")
    return names


def read_gds(path, top_name):
    """Return the layout and its single top cell."""
    path = Path(path)
    if not path.is_file():
        raise CompareError(f"missing GDS {path}")
    start = time.monotonic()
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path} cannot be read: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), one expected")
    top = tops[0]
    if top_name and top.name != top_name:
        raise CompareError(f"{path}: top cell {top.name}, {top_name} expected")
    say(f"read {path} in {time.monotonic() - start:.1f} s: top cell {top.name}, {layout.cells()} cells, "
        f"database unit {layout.dbu} um")
    return layout, top


def count(number, noun):
    return f"{number:,} {noun}{'' if number == 1 else 's'}"


def layer_name(names, layer, datatype):
    return names.get((layer, datatype), f"{layer}/{datatype}")


def holds_texts(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def outline(layout, top, names):
    """Return the box of the top cell's own prBoundary shapes and the box of all it holds, in um."""
    boundary = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if names.get((info.layer, info.datatype), "").startswith("prBoundary."):
            for shape in top.shapes(index).each():
                boundary += shape.bbox()
    return (None if boundary.empty() else boundary.to_dtype(layout.dbu)), top.dbbox()


def box_text(box):
    if box is None:
        return "none"
    return f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um"


def compare(arguments):
    start = time.monotonic()
    names = read_layer_table(arguments.layer_table)
    base, base_top = read_gds(arguments.base, arguments.top)
    eco, eco_top = read_gds(arguments.eco, arguments.top)
    failures = []

    # top cells and die outlines
    if base_top.name != eco_top.name:
        failures.append(f"top cell {eco_top.name} in the ECO GDS, {base_top.name} in the base GDS")
    if abs(base.dbu - eco.dbu) > 1e-9:
        raise CompareError(f"database unit {eco.dbu} um in the ECO GDS, {base.dbu} um in the base GDS")
    base_boundary, base_extent = outline(base, base_top, names)
    eco_boundary, eco_extent = outline(eco, eco_top, names)
    say(f"die outline {box_text(base_boundary)}, shapes within {box_text(base_extent)}")
    if base_boundary is None:
        failures.append("the top cell of the base GDS has no prBoundary shape")
    if eco_boundary != base_boundary:
        failures.append(f"die outline {box_text(eco_boundary)} in the ECO GDS, {box_text(base_boundary)} in the base GDS")
    if eco_extent != base_extent:
        failures.append(f"top cell extent {box_text(eco_extent)} in the ECO GDS, {box_text(base_extent)} in the base GDS")

    # Layers without any shape below the top are left out, as they reach no mask.
    layers = set()
    for layout, top in ((base, base_top), (eco, eco_top)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not top.bbox(index).empty():
                layers.add((info.layer, info.datatype))
    say(f"{len(layers)} layers hold shapes, comparing each with {arguments.threads} threads")

    # Both layouts share one deep shape store, so that each layer is compared cell by cell.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for layer, datatype in sorted(layers):
        layer_start = time.monotonic()
        name = layer_name(names, layer, datatype)
        metal = METAL_LAYERS.fullmatch(name.split(".")[0]) is not None
        info = db.LayerInfo(layer, datatype)
        base_polygons = db.Region(base_top.begin_shapes_rec(base.layer(info)), store)
        eco_polygons = db.Region(eco_top.begin_shapes_rec(eco.layer(info)), store)
        base_count = base_polygons.count()
        eco_count = eco_polygons.count()
        differing = (base_polygons ^ eco_polygons).count()

        # Each text becomes a small box that carries its string, so a moved or renamed text differs.
        if holds_texts(base, base.layer(info)) or holds_texts(eco, eco.layer(info)):
            base_texts = db.Texts(base_top.begin_shapes_rec(base.layer(info)), store)
            eco_texts = db.Texts(eco_top.begin_shapes_rec(eco.layer(info)), store)
            base_count += base_texts.count()
            eco_count += eco_texts.count()
            base_marks = base_texts.polygons(1, TEXT_PROPERTY)
            eco_marks = eco_texts.polygons(1, TEXT_PROPERTY)
            same = db.PropertyConstraint.SamePropertiesConstraint
            differing += base_marks.not_(eco_marks, same).count() + eco_marks.not_(base_marks, same).count()

        if (layer, datatype) not in names:
            result = "unnamed, differs" if differing else "unnamed"
            failures.append(f"layer {layer}/{datatype} is not in the kit's layer table")
        elif differing == 0 and base_count != eco_count:
            result = "same geometry"
        elif differing == 0:
            result = "same"
        elif metal:
            result = "differs"
        else:
            result = "differs, not allowed"
            failures.append(f"{name} ({layer}/{datatype}) differs in {count(differing, 'shape')}, "
                            "and only metal and via layers may differ")
        rows.append([name, f"{layer}/{datatype}", "metal" if metal else "other", str(base_count), str(eco_count),
                     str(differing), result])
        say(f"{name:22} {layer:3}/{datatype:<2}  {base_count:10,} / {eco_count:10,} shapes  {differing:6,} differing  "
            f"{result:20} {time.monotonic() - layer_start:5.1f} s")

    # table of every layer
    changed = [row for row in rows if row[5] != "0"]
    if arguments.out:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        table = out / "layers.tsv"
        table.write_text("\n".join("\t".join(row) for row in [COLUMNS] + rows) + "\n")
        say(f"wrote {table}")

    elapsed = time.monotonic() - start
    say(f"changed masks: {', '.join(f'{row[0]} ({row[1]})' for row in changed) if changed else 'none'}")
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"FAIL, {count(len(failures), 'problem')}, {count(len(changed), 'layer')} differing, {elapsed:.1f} s")
        return 1
    say(f"PASS, {count(len(changed), 'layer')} differing, all of them metal or via, {elapsed:.1f} s")
    return 0


def add_shape(arguments):
    """Write a copy of a GDS with one box added to the top cell on a layer named from the kit."""
    names = read_layer_table(arguments.layer_table)
    found = [key for key, name in names.items() if name == arguments.layer]
    if len(found) != 1:
        raise CompareError(f"the kit's layer table has no layer named {arguments.layer}")
    layout, top = read_gds(arguments.input, None)
    left, bottom, right, top_edge = arguments.box
    box = db.DBox(left, bottom, right, top_edge)
    if not top.dbbox().contains(box.p1) or not top.dbbox().contains(box.p2):
        raise CompareError(f"the box {box_text(box)} lies outside the top cell {box_text(top.dbbox())}")
    top.shapes(layout.layer(*found[0])).insert(box)
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(arguments.output)
    say(f"wrote {arguments.output} with a box {box_text(box)} on {arguments.layer} ({found[0][0]}/{found[0][1]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for a metal-only change.")
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--layer-table", default=default_layer_table(),
                        help="the kit's KLayout layer properties (default: sg13g2.lyp below PDK_ROOT)")
    commands = parser.add_subparsers(dest="command")

    check = commands.add_parser("compare", parents=[common], help="compare a base and an ECO GDS (the default command)")
    check.add_argument("--top", default="edec", help="name of the top cell of both files")
    check.add_argument("--threads", type=int, default=1)
    check.add_argument("--out", help="folder for the table of layers")
    check.add_argument("base")
    check.add_argument("eco")

    copy = commands.add_parser("add-shape", parents=[common], help="copy a GDS with one box added on a layer of the kit")
    copy.add_argument("--layer", required=True, help="kit layer name, such as Cont.drawing")
    copy.add_argument("--box", required=True, type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                      help="box in um")
    copy.add_argument("input")
    copy.add_argument("output")

    words = sys.argv[1:]
    if not any(word in ("compare", "add-shape", "-h", "--help") for word in words):
        words = ["compare"] + words
    arguments = parser.parse_args(words)
    try:
        if arguments.command == "add-shape":
            return add_shape(arguments)
        return compare(arguments)
    except (CompareError, RuntimeError, MemoryError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
