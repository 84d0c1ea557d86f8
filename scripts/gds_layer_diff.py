"""Layers whose shapes differ between two GDS files, each flattened from its top cell."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
LAYER_NAMES = os.path.join(PLATFORM, "KLayout", "asap7.lyp")


class DiffError(Exception):
    pass


def layer_names(path):
    """Kit names by (layer, datatype) from a KLayout layer properties file, such as 'M1 drawing' for 19/0."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DiffError(f"cannot read the layer names {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        name = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", entry.findtext("name") or "")
        if source and name:
            names[int(source.group(1)), int(source.group(2))] = name.group(1)
    if not names:
        raise DiffError(f"{path}: no layer with a name and a source")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise DiffError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DiffError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DiffError(f"{path} has {len(tops)} top cells, not one")
    return layout


class Difference(db.TileOutputReceiver):
    """XOR area, tiles and bounding box of one layer's difference, summed over the tiles."""

    def __init__(self):
        self.area = 0
        self.tiles = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, result, dbu, clip):
        area, box = result
        if area:
            self.area += area
            self.tiles += 1
            self.box += box


def polygon_differences(before, after, layers, tile_um, threads):
    """Each layer's XOR of the two flattened regions, tile by tile."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = before.dbu
    results = {}
    for index, (layer, datatype) in enumerate(layers):
        processor.input(f"before{index}", before, before.top_cell().cell_index(), before.layer(layer, datatype))
        processor.input(f"after{index}", after, after.top_cell().cell_index(), after.layer(layer, datatype))
        results[layer, datatype] = Difference()
        processor.output(f"out{index}", results[layer, datatype])

        # A layout that fits in one tile runs untiled, and then _tile is nil
        processor.queue(f"var difference = _tile ? (before{index} ^ after{index}) & _tile : "
                        f"before{index} ^ after{index}; "
                        f"_output(out{index}, [difference.area, difference.bbox])")
    processor.execute("layer XOR")
    return results


def text_layers(layout):
    """Layers on which some cell holds a text."""
    layers = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
    return layers


def texts(layout, layer, datatype):
    """Every text of a layer in the flattened top cell, as a count of (string, x, y)."""
    shapes = layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype))
    shapes.shape_flags = db.Shapes.STexts
    return Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def label(names, layer, datatype):
    return f"{names.get((layer, datatype), 'unnamed')} ({layer}/{datatype})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--allowed", nargs="+", metavar="LAYER",
                        help="kit layer names (M2, V1) or layer/datatype pairs that may differ; any other fails")
    parser.add_argument("--layer-names", default=LAYER_NAMES, help="KLayout layer properties file of the kit")
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = [f"Layers of {args.after} against {args.before}, each flattened from its top cell", ""]
    try:
        names = layer_names(args.layer_names)
        allowed = set()
        for name in args.allowed or []:
            pair = re.fullmatch(r"(\d+)/(\d+)", name)
            matches = {key for key, text in names.items() if text.split()[0] == name}
            if pair:
                matches = {(int(pair.group(1)), int(pair.group(2)))}
            if not matches:
                raise DiffError(f"--allowed {name} names no layer of {args.layer_names}")
            allowed |= matches

        start = time.monotonic()
        before = read_gds(args.before)
        after = read_gds(args.after)
        if before.dbu != after.dbu:
            raise DiffError(f"the database units differ ({before.dbu} and {after.dbu} um), so no layer can be compared")
        read_seconds = time.monotonic() - start

        layers = sorted({(info.layer, info.datatype) for layout in (before, after)
                         for info in (layout.get_info(index) for index in layout.layer_indexes())})
        start = time.monotonic()
        polygons = polygon_differences(before, after, layers, args.tile_um, args.threads)
        xor_seconds = time.monotonic() - start

        start = time.monotonic()
        # A layer without a text in any cell has none in the flattened top either
        text_differences = dict.fromkeys(layers, 0)
        for key in sorted(text_layers(before) | text_layers(after)):
            text_before, text_after = texts(before, *key), texts(after, *key)
            text_differences[key] = sum(((text_before - text_after) + (text_after - text_before)).values())
        text_seconds = time.monotonic() - start
    except (DiffError, RuntimeError) as error:
        print(f"FAIL layer difference: {error}")
        with open(args.report, "w") as out:
            out.write("\n".join(lines + [f"fault: {error}", "FAIL"]) + "\n")
        sys.exit(1)

    micron2 = before.dbu * before.dbu
    lines.append(f"top cells {before.top_cell().name} and {after.top_cell().name}, database unit {before.dbu} um, "
                 f"polygons compared by XOR in tiles of {args.tile_um:g} um on {args.threads} threads, "
                 "texts by string and place")
    lines.append("")
    rows = [("layer", "name", "shapes", "XOR area um2", "tiles", "box of the difference um", "texts differing")]
    changed = []
    for key in layers:
        difference = polygons[key]
        differs = difference.area > 0 or text_differences[key] > 0
        if differs:
            changed.append(key)
        box = difference.box.to_dtype(before.dbu) if difference.area else None
        rows.append((f"{key[0]}/{key[1]}", names.get(key, "unnamed"), "differ" if differs else "equal",
                     f"{difference.area * micron2:.6f}", str(difference.tiles),
                     f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})" if box else "none",
                     str(text_differences[key])))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    summary = ", ".join(label(names, *key) for key in changed) or "none"
    lines.append(f"layers that differ: {summary}")
    lines.append(f"run time: {read_seconds:.1f} s to read both files, {xor_seconds:.1f} s for the XOR, "
                 f"{text_seconds:.1f} s for the texts")

    outside = [key for key in changed if key not in allowed]
    if args.allowed:
        lines.append(f"allowed: {', '.join(args.allowed)}")
        lines.append("PASS" if not outside else f"FAIL: outside the allowed layers: "
                     + ", ".join(label(names, *key) for key in outside))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"layers that differ: {summary}")
    if args.allowed and outside:
        print("FAIL layer difference: outside the allowed layers: " + ", ".join(label(names, *key) for key in outside))
        sys.exit(1)


if __name__ == "__main__":
    main()
