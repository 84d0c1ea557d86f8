#!/usr/bin/env python3
"""Holds a block's LEF to a reference LEF: the same outline, class and pins, shape for shape."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF of the release whose pins and outline must stay")
    parser.add_argument("--lef", required=True, help="LEF to hold to it")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        lef = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL LEF comparison: {error}")
        sys.exit(1)

    faults = []
    for key in ("name", "CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
        if reference[key] != lef[key]:
            faults.append(f"{key} {lef[key]} differs from {reference[key]}")
    for name in sorted(set(reference["pins"]) - set(lef["pins"])):
        faults.append(f"pin {name} missing")
    for name in sorted(set(lef["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} added")
    for name in sorted(set(reference["pins"]) & set(lef["pins"])):
        for field in ("direction", "use", "shapes"):
            if reference["pins"][name][field] != lef["pins"][name][field]:
                faults.append(f"pin {name}: {field} differs")

    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    print(f"LEF comparison: {len(lef['pins'])} pins, {shapes} pin shapes, size {lef['SIZE']}")
    for fault in faults[:50]:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL LEF comparison: {len(faults)} differences from {args.reference}")
        sys.exit(1)
    print(f"PASS LEF comparison: outline, class and every pin equal to {args.reference}")


if __name__ == "__main__":
    main()
