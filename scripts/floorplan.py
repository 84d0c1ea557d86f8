"""Places the SRAM row along the north edge of the frozen outline and reports the starting utilization."""

import argparse
import json
import re
import sys

from netlist import lef_macros, read_settings, verilog_instances

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# Core width in steps that fit both the site and the M5 pitch (0.048), and
# height in steps that fit the rows and the M4 pitch, so that every macro pin
# lands on a routing track.
WIDTH_STEP = 0.432
HEIGHT_STEP = 2.160


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def box(settings, name):
    try:
        values = [float(v) for v in settings[name].split()]
    except (KeyError, ValueError):
        sys.exit(f"floorplan: the settings give no {name} of four numbers")
    if len(values) != 4:
        sys.exit(f"floorplan: {name} has {len(values)} numbers, not four")
    return tuple(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="venosa_hdr")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--settings", required=True, help="flow settings with the frozen die_area and core_area")
    parser.add_argument("--utilization", type=float, default=0.54, help="starting utilization that the outline was sized for")
    parser.add_argument("--channel", type=float, default=14.0, help="pin channel inside a pair, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    masters = lef_macros(args.lef)
    instances = verilog_instances(args.netlist, args.top)
    if not instances:
        sys.exit(f"floorplan: no instances of {args.top} in {args.netlist}")

    # Areas
    # Flip-flops count at the size of their scan twins, which replace them
    # in the floorplan stage.
    cell_area = 0.0
    macro_names = []
    for master, name in instances:
        twin = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if twin:
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        if master not in masters:
            sys.exit(f"floorplan: no LEF for {master} ({name})")
        width, height = masters[master]["size"]
        if master == args.macro:
            macro_names.append(name)
        else:
            cell_area += width * height
    macro_width, macro_height = masters[args.macro]["size"]
    macro_area = len(macro_names) * macro_width * macro_height

    # Outline
    # The outline is frozen, so a new netlist changes the utilization and not
    # the die. The floorplan check holds the utilization to its target.
    settings = read_settings(args.settings)
    die = box(settings, "die_area")
    core = box(settings, "core_area")
    core_width = round(core[2] - core[0], 3)
    core_height = round(core[3] - core[1], 3)
    if not (on_grid(core_width, WIDTH_STEP) and on_grid(core_height, HEIGHT_STEP)):
        sys.exit(f"floorplan: core {core_width} x {core_height} um is off the {WIDTH_STEP} x {HEIGHT_STEP} um grid")
    if not (die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]):
        sys.exit(f"floorplan: core {core} does not lie inside die {die}")

    # Macro pairs
    # The alignment pair goes at the west end, next to the pixel input, then
    # the pool's banks in bank order eastward. Pairs stand back to back, so no
    # row is left between them too narrow for a tap cell.
    align = sorted((n for n in macro_names if "align" in n), key=natural_key)
    pool = sorted((n for n in macro_names if "pool" in n), key=natural_key)
    other = sorted(set(macro_names) - set(align) - set(pool))
    if len(align) != 2 or len(pool) != 8 or other:
        sys.exit(f"floorplan: expected 2 alignment and 8 pool macros, found {align}, {pool}, others {other}")
    pairs = [align] + [pool[i:i + 2] for i in range(0, 8, 2)]
    pair_width = 2 * macro_width + args.channel
    if len(pairs) * pair_width > core_width:
        sys.exit(f"floorplan: {len(pairs)} pairs of {pair_width} um do not fit a core {core_width} um wide")

    # The fakeram pins are on the left edge, so the west macro of a pair is
    # mirrored (MY) to face the channel.
    macro_y = round(core[3] - macro_height, 3)
    places = []
    for index, (west, east) in enumerate(pairs):
        x = round(core[0] + index * pair_width, 3)
        places.append({"name": west, "pair": index, "side": "west", "orient": "MY", "x": x, "y": macro_y})
        places.append({"name": east, "pair": index, "side": "east", "orient": "R0",
                       "x": round(x + macro_width + args.channel, 3), "y": macro_y})

    plan = {
        "die": die, "core": core, "cell_area_um2": round(cell_area, 3), "macro_area_um2": round(macro_area, 3),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "target_utilization": args.utilization, "channel_um": args.channel,
        "macro_master": args.macro, "macro_size": [macro_width, macro_height],
        "logic_band": [core[0], core[1], core[2], macro_y], "macros": places,
    }
    with open(args.json, "w") as f:
        json.dump(plan, f, indent=1)

    with open(args.tcl, "w") as f:
        f.write("# Generated by scripts/floorplan.py from the synthesized netlist and the frozen outline\n")
        f.write(f"set die_area {{{' '.join(map(str, die))}}}\n")
        f.write(f"set core_area {{{' '.join(map(str, core))}}}\n")
        f.write("set macro_places {\n")
        for place in places:
            f.write(f"    {{{place['name']} {place['orient']} {place['x']} {place['y']}}}\n")
        f.write("}\n")

    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width} x {core_height} um, "
          f"utilization {100 * plan['utilization']:.2f}%")


if __name__ == "__main__":
    main()
