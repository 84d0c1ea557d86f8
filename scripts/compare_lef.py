#!/usr/bin/env python3
"""Holds a block's LEF to a reference pin table (lef_pins.py): the same outline, and every pin
with the same direction, layer and rectangles."""

import argparse
import re
import sys


def read_lef(path):
    """Outline, class, foreign origin and pins (direction, use, shapes in file order) of the one macro."""
    with open(path) as f:
        text = f.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    macro = {"name": macros[0], "pins": {}}
    for key in ("CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
        match = re.search(rf"^\s+{key}\s+(.*?)\s*;", text, re.M)
        macro[key] = match.group(1) if match else None
    if macro["SIZE"] is None:
        raise ValueError(f"{path}: no SIZE")
    for match in re.finditer(r"^\s+PIN (\S+)$(.*?)^\s+END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip().rstrip(";").strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith(("RECT", "POLYGON", "VIA")):
                shapes.append((layer, " ".join(line.split())))
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        macro["pins"][name] = {"direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else None, "shapes": shapes}
    if not macro["pins"]:
        raise ValueError(f"{path}: no pins")
    return macro


def read_table(path):
    """Rows of a pin table written by lef_pins.py, comment lines aside."""
    rows = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("#") or not line.strip():
                continue
            row = tuple(line.rstrip("\n").split("\t"))
            if len(row) != 5 or row[0] not in ("outline", "pin"):
                raise ValueError(f"{path}:{number}: not a row of a pin table")
            rows.append(row)
    if sum(row[0] == "outline" for row in rows) != 1:
        raise ValueError(f"{path}: expected one outline row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True,
                        help="pin table (lef_pins.py) of the release whose slot must stay")
    parser.add_argument("--lef", required=True, help="LEF to hold to it")
    args = parser.parse_args()

    from lef_pins import table_rows
    try:
        reference = read_table(args.reference)
        lef = read_lef(args.lef)
        rows = table_rows(lef)
    except (OSError, ValueError) as error:
        print(f"FAIL LEF comparison: {error}")
        sys.exit(1)

    faults = []
    old_outline = next(row for row in reference if row[0] == "outline")
    if rows[0] != old_outline:
        faults.append(f"outline {' / '.join(rows[0][1:])} differs from {' / '.join(old_outline[1:])}")
    old_pins, new_pins = {}, {}
    for table, pins in ((reference, old_pins), (rows, new_pins)):
        for row in table:
            if row[0] == "pin":
                pins.setdefault(row[1], []).append(row[2:])
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} added")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if [shape[0] for shape in old] != [shape[0] for shape in new]:
            faults.append(f"pin {name}: direction differs")
        if sorted(shape[1] for shape in old) != sorted(shape[1] for shape in new):
            faults.append(f"pin {name}: layer {' '.join(shape[1] for shape in new)} differs from "
                          f"{' '.join(shape[1] for shape in old)}")
        elif sorted(old) != sorted(new):
            faults.append(f"pin {name}: shapes differ")

    print(f"LEF comparison: {len(new_pins)} pins, {len(rows) - 1} pin shapes, size {lef['SIZE']}")
    for fault in faults[:50]:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL LEF comparison: {len(faults)} differences from {args.reference}")
        sys.exit(1)
    print(f"PASS LEF comparison: outline and every pin's layer and rectangle equal to {args.reference}")


if __name__ == "__main__":
    main()
