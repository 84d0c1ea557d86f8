"""Cell counts by unit from synthesis runs that keep the units apart, beside the flat totals."""

import argparse
import re
import sys

MACRO = "fakeram_256x128"
# Units as the architecture's pipeline table names them, by module
UNITS = [
    ("input framer", ["pixel_framer"]),
    ("alignment buffer", ["align_buffer"]),
    ("merge", ["hdr_merge"]),
    ("line-buffer pool and scheduler", ["line_pool", "bank_scheduler"]),
    ("defect corrector", ["defect_corrector"]),
    ("binner and windows", ["binner", "window_stream"]),
    ("line sequencer and statistics", ["line_sequencer", "line_statistics"]),
    ("register port and file, top", ["venosa_hdr"]),
]


def module_counts(path):
    """{module: (standard cells, macros)} from a report_cell_usage file."""
    counts = {}
    module = None
    with open(path) as f:
        for line in f:
            header = re.match(r"=== (.+?) ===", line)
            if header:
                module = header.group(1)
                counts[module] = [0, 0]
                continue
            words = line.split()
            if module and len(words) == 3 and words[2] == "cells":
                counts[module][0] = int(words[0])
            elif module and len(words) == 3 and words[2] == MACRO:
                counts[module][1] = int(words[0])
    for module in counts:
        counts[module][0] -= counts[module][1]
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", action="append", required=True, help="LANES=folder of a run that keeps the units")
    parser.add_argument("--flat", action="append", required=True, help="LANES=folder of a flat run")
    args = parser.parse_args()

    lanes = []
    by_unit = {}
    flat = {}
    for item in args.units:
        count, folder = item.split("=", 1)
        lanes.append(count)
        modules = module_counts(f"{folder}/cell_usage.txt")
        modules.pop("design hierarchy", None)
        seen = set()
        for unit, names in UNITS:
            total = 0
            for module in modules:
                base = module.split("$")[0]
                if base in names:
                    total += modules[module][0]
                    seen.add(module)
            by_unit.setdefault(unit, {})[count] = total
        left = set(modules) - seen
        if left:
            sys.exit(f"cell counts: modules with no unit: {sorted(left)}")
    for item in args.flat:
        count, folder = item.split("=", 1)
        modules = module_counts(f"{folder}/cell_usage.txt")
        modules.pop("design hierarchy", None)
        flat[count] = sum(c[0] for c in modules.values())

    width = max(len(u) for u, _ in UNITS)
    print(f"{'unit':<{width}}  " + "  ".join(f"{l + ' lanes':>9}" for l in lanes))
    for unit, _ in UNITS:
        print(f"{unit:<{width}}  " + "  ".join(f"{by_unit[unit][l]:>9}" for l in lanes))
    print(f"{'sum, units kept apart':<{width}}  " + "  ".join(f"{sum(by_unit[u][l] for u, _ in UNITS):>9}" for l in lanes))
    print(f"{'flat synthesis':<{width}}  " + "  ".join(f"{flat.get(l, 0):>9}" for l in lanes))
    print("Standard cells only; the ten SRAMs are not counted. Units come from runs that keep each unit's")
    print("module apart (set_keep_hierarchy -in_place), so their sum differs a little from the flat netlist.")


if __name__ == "__main__":
    main()
