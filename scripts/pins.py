"""Places the block's ports by edge: pixels and clk_core west, windows east, register port and scan south."""

import argparse
import json
import re
import sys

from netlist import open_text

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")

# Layers for pins across each edge
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}


def ports(path, top):
    """Port bits in declaration order, each as (name, direction)."""
    bits = []
    inside = False
    with open_text(path) as f:
        for line in f:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
            elif line.startswith("endmodule"):
                inside = False
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        bits.append((name, direction))
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for index in range(int(low), int(high) + step, step):
                            bits.append((f"{name}[{index}]", direction))
    return bits


def edge_of(name):
    if name.startswith("pix_") or name == "clk_core":
        return "west"
    if name.startswith("win_"):
        return "east"
    if name.startswith(("reg_", "scan_")) or name in ("clk_reg", "rst_core_n", "rst_reg_n"):
        return "south"
    return None


def spread(names, start, end):
    """Even spacing of names over [start, end], centred in their slots."""
    step = (end - start) / len(names)
    return [(name, round(start + (i + 0.5) * step, 3)) for i, name in enumerate(names)]


def window_order(names):
    """Window ports grouped by window: marks first, then the window's 32 data bits."""
    def key(name):
        base, index = re.match(r"(\w+)\[(\d+)\]", name).groups()
        index = int(index)
        if base == "win_data":
            return (index // 32, 1, index)
        marks = ["win_valid", "win_sof", "win_eof", "win_sol", "win_eol"]
        return (index, 0, marks.index(base))
    return sorted(names, key=key)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="venosa_hdr")
    parser.add_argument("--plan", required=True, help="JSON of scripts/floorplan.py")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.plan) as f:
        plan = json.load(f)
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    band_top = plan["logic_band"][3]

    bits = ports(args.netlist, args.top)
    if not bits:
        sys.exit(f"pins: no ports of {args.top} in {args.netlist}")
    sides = {"west": [], "east": [], "south": []}
    for name, _ in bits:
        side = edge_of(name)
        if side is None:
            sys.exit(f"pins: no edge for port {name}")
        sides[side].append(name)

    places = []

    # West: pixel port along the logic band, clock in its middle
    west = [n for n in sides["west"] if n != "clk_core"]
    marks = [n for n in west if not n.startswith("pix_data")]
    data = sorted((n for n in west if n.startswith("pix_data")), key=bit_index)
    west = marks + data
    half = len(west) // 2
    west = west[:half] + ["clk_core"] + west[half:]
    places += [("west", n, p) for n, p in spread(west, core_y0 + 1.0, band_top - 1.0)]

    # East: four windows, window 0 at the south, over the whole edge
    places += [("east", n, p) for n, p in spread(window_order(sides["east"]), core_y0 + 1.0, core_y1 - 1.0)]

    # South: the register port, clk_reg and the clk_reg chain in the middle;
    # the fifteen clk_core chains either side of it, so that each chain's
    # ports lie below the flip-flops that it is stitched from.
    middle = (core_x0 + core_x1) / 2
    register = [n for n in sides["south"] if n.startswith("reg_")]
    register += ["clk_reg", "rst_reg_n", "rst_core_n", "scan_en",
                 f"scan_in[{args.chains - 1}]", f"scan_out[{args.chains - 1}]"]
    missing = [n for n in register if n not in sides["south"]]
    if missing:
        sys.exit(f"pins: no ports {missing}")
    half_width = 0.6 * len(register) / 2
    places += [("south", n, p) for n, p in spread(register, middle - half_width, middle + half_width)]
    core_chains = args.chains - 1
    west_chains = core_chains // 2
    slots = spread(list(range(west_chains)), core_x0 + 1.0, middle - half_width - 2.0)
    slots += spread(list(range(west_chains, core_chains)), middle + half_width + 2.0, core_x1 - 1.0)
    for chain, x in slots:
        places.append(("south", f"scan_in[{chain}]", round(x - 0.5, 3)))
        places.append(("south", f"scan_out[{chain}]", round(x + 0.5, 3)))

    placed = [n for _, n, _ in places]
    unplaced = set(sides["west"] + sides["east"] + sides["south"]) - set(placed)
    if unplaced or len(placed) != len(set(placed)):
        sys.exit(f"pins: unplaced {sorted(unplaced)}, twice {sorted({n for n in placed if placed.count(n) > 1})}")

    die_x1, die_y1 = plan["die"][2], plan["die"][3]
    with open(args.tcl, "w") as f:
        f.write("# Generated by scripts/pins.py\n")
        for side, name, position in places:
            x, y = {"west": (0.0, position), "east": (die_x1, position), "south": (position, 0.0)}[side]
            f.write(f"place_pin -pin_name {{{name}}} -layer {EDGE_LAYERS[side]} -location {{{x} {y}}} "
                    f"-force_to_die_boundary\n")
    print(f"pins: west {len(sides['west'])}, east {len(sides['east'])}, south {len(sides['south'])}")


if __name__ == "__main__":
    main()
