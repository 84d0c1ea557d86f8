"""Utilization at the floorplan: standard cells and macros over the core."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = layout_cells.read_masters(args.lef)
    components, rows, unit = layout_cells.read_components(args.def_file)

    # Core: the box of the placement rows
    if not rows:
        print("FIGURE utilization_pct none")
        print(f"FAIL utilization: {args.def_file} has no rows")
        sys.exit(1)
    # ROW name site x y orient DO columns BY lines STEP dx dy
    boxes = []
    for row in rows:
        x, y, columns, lines, step_x, step_y = (int(row[i]) for i in (3, 4, 7, 9, 11, 12))
        boxes.append((x, y, x + columns * step_x, y + lines * step_y if lines > 1 else None))
    heights = sorted({box[1] for box in boxes})
    single = [row for row in rows if int(row[9]) > 1]
    row_height = int(single[0][12]) if single else min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if not row_height:
        print("FIGURE utilization_pct none")
        print("FAIL utilization: the row height cannot be found from one row")
        sys.exit(1)
    left = min(box[0] for box in boxes)
    right = max(box[2] for box in boxes)
    bottom = heights[0]
    top = max(box[3] if box[3] is not None else box[1] + row_height for box in boxes)
    core = (right - left) * (top - bottom) / unit / unit

    cells, macros, taps = 0.0, 0.0, 0.0
    counts = {"cells": 0, "macros": 0, "taps": 0, "fill": 0}
    for _, master in components:
        size = layout_cells.area(masters, master)
        kind = masters[master][2]
        if kind.startswith("BLOCK"):
            macros += size
            counts["macros"] += 1
        elif kind == "CORE WELLTAP":
            taps += size
            counts["taps"] += 1
        elif kind in layout_cells.PHYSICAL:
            counts["fill"] += 1
        else:
            cells += size
            counts["cells"] += 1

    utilization = 100.0 * (cells + macros) / core
    passed = abs(utilization - args.target) <= args.tolerance
    lines = [
        f"Utilization at the floorplan, from {args.def_file}",
        "",
        f"core (box of the rows)   {core:10.1f} um2",
        f"standard cells           {cells:10.1f} um2  ({counts['cells']} instances)",
        f"macros                   {macros:10.1f} um2  ({counts['macros']} instances)",
        f"well taps, not counted   {taps:10.1f} um2  ({counts['taps']} instances)",
        f"utilization              {utilization:10.2f} %  (target {args.target} +- {args.tolerance})",
        "",
        "PASS" if passed else "FAIL",
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if passed:
        print(f"PASS utilization: {utilization:.2f}% against {args.target}%")
    else:
        print(f"FAIL utilization: {utilization:.2f}% is more than {args.tolerance} points from {args.target}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
