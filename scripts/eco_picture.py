"""Draws the placed cells of a DEF as a PNG, with the cells named in a list marked: the ECO's cells on its
layout."""

import argparse
import sys

from congestion_map import write_png
from netlist import Def, lef_macros

BACKGROUND = (250, 250, 250)
CORE = (235, 235, 235)
CELL = (170, 170, 170)
MACRO = (70, 110, 170)
MARKED = (220, 20, 20)
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="names of the cells to mark, one a line")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--mark", type=int, default=3, help="least side of a marked cell, pixels")
    args = parser.parse_args()

    design = Def(args.def_file)
    masters = lef_macros(args.lef)
    with open(args.cells) as f:
        marked_names = {line.strip().replace("\\", "") for line in f if line.strip()}
    if not marked_names:
        sys.exit(f"picture: {args.cells} names no cell")
    die = [design.um(v) for v in design.die]
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, least=1):
        left = int((x0 - die[0]) * args.scale)
        right = max(left + least, int((x1 - die[0]) * args.scale))
        top = int((die[3] - y1) * args.scale)
        bottom = max(top + least, int((die[3] - y0) * args.scale))
        left, right, top, bottom = max(0, left), min(width, right), max(0, top), min(height, bottom)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    rows = [(design.um(r["x"]), design.um(r["y"])) for r in design.rows]
    fill(min(x for x, _ in rows), min(y for _, y in rows), die[2] - min(x for x, _ in rows) + die[0],
         die[3] - min(y for _, y in rows) + die[1], CORE)

    marked = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"picture: no LEF for {component['master']} ({name})")
        if component["x"] is None or master["class"] in PHYSICAL:
            continue
        x, y = design.um(component["x"]), design.um(component["y"])
        size_x, size_y = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = (x, y, x + size_x, y + size_y)
        if name in marked_names:
            marked.append(box)
        elif master["class"].startswith("BLOCK"):
            fill(*box, MACRO)
        else:
            fill(*box, CELL)
    for box in marked:
        fill(*box, MARKED, args.mark)

    missing = len(marked_names) - len(marked)
    if missing:
        sys.exit(f"picture: {missing} of the {len(marked_names)} named cells are not placed in {args.def_file}")
    write_png(args.png, width, height, pixels)
    print(f"picture: {len(marked)} cells marked in {args.png}")


if __name__ == "__main__":
    main()
