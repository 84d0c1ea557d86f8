"""Area of the cells that hold repair added, against the standard-cell area."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--before", required=True, help="DEF of the tree before any timing repair")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=8.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = layout_cells.read_masters(args.lef)
    components, _, _ = layout_cells.read_components(args.def_file)
    before, _, _ = layout_cells.read_components(args.before)
    earlier = {name: master for name, master in before}

    # A hold cell is new since the tree and either carries the repair's name
    # (hold<N>) or is one of the kit's HB delay cells, which serve only hold.
    cells = 0.0
    hold = 0.0
    counts = {"named": 0, "delay": 0, "resized": 0}
    resized = 0.0
    for name, master in components:
        kind = layout_cells.masters_kind(masters, master)
        if kind.startswith("BLOCK") or kind in layout_cells.PHYSICAL:
            continue
        size = layout_cells.area(masters, master)
        cells += size
        delay = master.startswith("HB")
        if name not in earlier:
            if re.fullmatch(r"hold\d+", name):
                hold += size
                counts["named"] += 1
            elif delay:
                hold += size
                counts["delay"] += 1
        elif delay and not earlier[name].startswith("HB"):
            resized += size
            counts["resized"] += 1

    if cells == 0:
        print("FIGURE hold_buffer_area_pct none")
        print(f"FAIL hold buffers: no standard cells in {args.def_file}")
        sys.exit(1)
    share = 100.0 * hold / cells
    passed = share < args.limit
    lines = [
        f"Hold-buffer area of {args.def_file}, against the tree before repair ({args.before})",
        "",
        f"standard-cell area (no fill, taps or macros)   {cells:10.1f} um2",
        f"new cells named hold<N>                        {counts['named']:6d}",
        f"other new HB delay cells                       {counts['delay']:6d}",
        f"hold-buffer area                               {hold:10.1f} um2",
        f"hold-buffer share                              {share:10.2f} %  (limit under {args.limit})",
        f"cells of the tree resized to HB, not counted   {counts['resized']:6d}  {resized:.1f} um2",
        "",
        "PASS" if passed else "FAIL",
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"FIGURE hold_buffer_area_pct {share:.2f}")
    if passed:
        print(f"PASS hold buffers: {share:.2f}% of the standard-cell area")
    else:
        print(f"FAIL hold buffers: {share:.2f}% of the standard-cell area is not under {args.limit}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
