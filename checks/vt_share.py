"""SLVT share of the standard cells in the final layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = layout_cells.read_masters(args.lef)
    components, _, _ = layout_cells.read_components(args.def_file)

    # Count logic cells only: fill and taps come in both flavours and carry no logic.
    counts = {"L": 0, "SL": 0}
    other = {}
    for _, master in components:
        kind = layout_cells.masters_kind(masters, master)
        if kind.startswith("BLOCK") or kind in layout_cells.PHYSICAL:
            continue
        match = re.search(r"_ASAP7_75t_(L|SL)$", master)
        if match:
            counts[match.group(1)] += 1
        else:
            other[master] = other.get(master, 0) + 1

    total = counts["L"] + counts["SL"] + sum(other.values())
    if total == 0:
        print("FIGURE slvt_share_pct none")
        print(f"FAIL Vt share: no standard cells in {args.def_file}")
        sys.exit(1)
    share = 100.0 * counts["SL"] / total
    passed = share <= args.limit and not other
    lines = [
        f"Vt share of the standard cells, from {args.def_file} (fill and taps left out)",
        "",
        f"LVT (_L)     {counts['L']:8d}",
        f"SLVT (_SL)   {counts['SL']:8d}",
        f"other        {sum(other.values()):8d}  {' '.join(sorted(other)[:10])}",
        f"SLVT share   {share:8.2f} %  (limit {args.limit})",
        "",
        "PASS" if passed else "FAIL",
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if passed:
        print(f"PASS Vt share: {share:.2f}% SLVT of {total} cells")
    elif other:
        print(f"FAIL Vt share: {sum(other.values())} cells of neither flavour, such as {sorted(other)[0]}")
        sys.exit(1)
    else:
        print(f"FAIL Vt share: {share:.2f}% SLVT is over {args.limit}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
