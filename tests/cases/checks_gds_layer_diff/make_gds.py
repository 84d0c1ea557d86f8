"""Writes the layer difference's case: a small block before and after a fix on M2 and V1, as GDS.
With --edit the 'after' file carries one more change, or cannot be read."""

import argparse
import os

import klayout.db as db

EDITS = ["m6", "deep-v5", "label", "unreadable", "two-tops", "units"]

# Kit layers (layer, datatype)
M1, V1, M2, M5, V5, M6, M6_LABEL = (19, 0), (21, 0), (20, 0), (50, 0), (55, 0), (60, 0), (60, 2)


def block(after, edit):
    layout = db.Layout()
    layout.dbu = 0.001 if edit == "units" else 0.00025
    top = layout.create_cell("block")

    # A cell with its own wiring, placed in a row of ten
    cell = layout.create_cell("cell_a")
    cell.shapes(layout.layer(*M1)).insert(db.DBox(0.0, 0.0, 0.018, 0.27))
    cell.shapes(layout.layer(*M1)).insert(db.DBox(0.108, 0.0, 0.126, 0.27))
    if after and edit == "deep-v5":
        cell.shapes(layout.layer(*V5)).insert(db.DBox(0.05, 0.1, 0.074, 0.124))
    for index in range(10):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(1.0 + 0.5 * index, 1.0)))

    # Wiring of the top
    top.shapes(layout.layer(*M2)).insert(db.DBox(1.0, 1.2, 6.0, 1.218))
    top.shapes(layout.layer(*M5)).insert(db.DBox(3.0, 0.5, 3.024, 4.0))
    top.shapes(layout.layer(*M6)).insert(db.DBox(0.5, 3.5, 7.0, 3.58))
    top.shapes(layout.layer(*M6_LABEL)).insert(db.DText("frame_done", db.DTrans(2.0 if after and edit == "label"
                                                                                  else 1.0, 3.54)))

    # The fix: a new M2 wire and a V1 via down to a cell's pin
    if after:
        top.shapes(layout.layer(*M2)).insert(db.DBox(2.0, 1.5, 4.0, 1.518))
        top.shapes(layout.layer(*V1)).insert(db.DBox(2.0, 1.5, 2.018, 1.518))
        if edit == "m6":
            top.shapes(layout.layer(*M6)).insert(db.DBox(4.0, 2.0, 5.0, 2.08))
        if edit == "two-tops":
            layout.create_cell("stray").shapes(layout.layer(*M2)).insert(db.DBox(0, 0, 1, 1))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", choices=EDITS)
    args = parser.parse_args()

    block(False, None).write(os.path.join(args.out, "before.gds"))
    after = os.path.join(args.out, "after.gds")
    if args.edit == "unreadable":
        with open(after, "w") as f:
            f.write("not a GDS file\n")
        return
    block(True, args.edit).write(after)


if __name__ == "__main__":
    main()
