"""Draws the floorplan of a placed or routed DEF as a PNG: die, core rows, macros, cell density and block pins,
and with --spares the spare groups and revision ties."""

import argparse
import re
import sys

from congestion_map import write_png
from netlist import Def, lef_macros

BACKGROUND = (250, 250, 250)
DIE = (40, 40, 40)
CORE = (225, 225, 225)
MACRO = (70, 110, 170)
MACRO_EDGE = (30, 50, 90)
# Cell density from empty to full core area
EMPTY = (225, 225, 225)
FULL = (20, 120, 60)
PIN_COLOURS = [("pix_", (230, 120, 0)), ("win_", (150, 40, 160)), ("reg_", (200, 30, 30)),
               ("scan_", (200, 30, 30)), ("clk_", (0, 0, 0)), ("rst_", (0, 0, 0))]
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")
SPARE = re.compile(r"^(g_spare_\w+\[\d+\]\.u_spare|u_reg_file\.u_revision)\.")
SPARE_MARK = (220, 0, 0)
SRAM_CLOCK = re.compile(r"^(sram_clk_trunk|sram_clkdly_\d+|.*\.u_clock_gate\.u_icg)$")
SRAM_CLOCK_MARK = (255, 200, 0)


def blend(low, high, fraction):
    fraction = max(0.0, min(1.0, fraction))
    return tuple(int(a + (b - a) * fraction) for a, b in zip(low, high))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=2.16, help="side of a density bin, um")
    parser.add_argument("--border", type=int, default=8, help="pixels around the die, where the pins are drawn")
    parser.add_argument("--spares", action="store_true", help="mark each spare group and the revision ties")
    parser.add_argument("--sram-clock", action="store_true",
                        help="mark the SRAM clock gates, the SRAM branch's trunk and its delay cells")
    args = parser.parse_args()

    design = Def(args.def_file)
    masters = lef_macros(args.lef)
    if design.die is None:
        sys.exit(f"floorplan picture: {args.def_file} has no die")
    die = [design.um(v) for v in design.die]
    scale, border = args.scale, args.border
    width = int((die[2] - die[0]) * scale) + 2 * border + 1
    height = int((die[3] - die[1]) * scale) + 2 * border + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def column(x):
        return border + int((x - die[0]) * scale)

    def line(y):
        # Rows of the picture run from the top, the die's from the bottom
        return border + int((die[3] - y) * scale)

    def fill(x0, y0, x1, y1, colour):
        left, right = max(0, column(x0)), min(width, max(column(x0) + 1, column(x1)))
        top, bottom = max(0, line(y1)), min(height, max(line(y1) + 1, line(y0)))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    def outline(x0, y0, x1, y1, colour):
        step = 1.0 / scale
        fill(x0, y0, x1, y0 + step, colour)
        fill(x0, y1 - step, x1, y1, colour)
        fill(x0, y0, x0 + step, y1, colour)
        fill(x1 - step, y0, x1, y1, colour)

    # Die and rows
    fill(*die, DIE)
    rows = [(design.um(r["x"]), design.um(r["y"])) for r in design.rows]
    if not rows:
        sys.exit(f"floorplan picture: {args.def_file} has no rows")
    core = (min(x for x, _ in rows), min(y for _, y in rows),
            die[2] - (min(x for x, _ in rows) - die[0]), die[3] - (min(y for _, y in rows) - die[1]))
    fill(*core, CORE)

    # Cell area in square bins, drawn over the rows they cover
    size = args.bin
    columns = int((die[2] - die[0]) / size) + 1
    bins = [0.0] * (columns * (int((die[3] - die[1]) / size) + 1))
    macros = []
    spares = {}
    branch = []
    cells = 0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"floorplan picture: no LEF for {component['master']} ({name})")
        if component["x"] is None or master["class"] in PHYSICAL:
            continue
        x, y = design.um(component["x"]), design.um(component["y"])
        size_x, size_y = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if master["class"].startswith("BLOCK"):
            macros.append((x, y, x + size_x, y + size_y))
            continue
        cells += 1
        if SRAM_CLOCK.match(name):
            branch.append((x, y, x + size_x, y + size_y))
        group = SPARE.match(name)
        if group:
            x0, y0, x1, y1 = spares.get(group.group(1), (x, y, x + size_x, y + size_y))
            spares[group.group(1)] = (min(x0, x), min(y0, y), max(x1, x + size_x), max(y1, y + size_y))
        index = int((y + size_y / 2 - die[1]) / size) * columns + int((x + size_x / 2 - die[0]) / size)
        bins[index] += size_x * size_y
    for index, area in enumerate(bins):
        if area > 0:
            x0 = die[0] + (index % columns) * size
            y0 = die[1] + (index // columns) * size
            box = (max(x0, core[0]), max(y0, core[1]), min(x0 + size, core[2]), min(y0 + size, core[3]))
            if box[0] < box[2] and box[1] < box[3]:
                fill(*box, blend(EMPTY, FULL, area / (size * size)))

    # Macros
    for box in macros:
        fill(*box, MACRO)
        outline(*box, MACRO_EDGE)

    # Spare groups, each framed with a margin so that it shows at this scale
    if args.spares:
        if not spares:
            sys.exit(f"floorplan picture: no spare groups in {args.def_file}")
        for x0, y0, x1, y1 in spares.values():
            margin = 1.5
            outline(x0 - margin, y0 - margin, x1 + margin, y1 + margin, SPARE_MARK)
            outline(x0 - margin + 0.5, y0 - margin + 0.5, x1 + margin - 0.5, y1 + margin - 0.5, SPARE_MARK)

    # SRAM clock branch, each cell framed with a margin so that it shows
    if args.sram_clock:
        if not branch:
            sys.exit(f"floorplan picture: no SRAM clock gates or branch cells in {args.def_file}")
        for x0, y0, x1, y1 in branch:
            fill(x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0, SRAM_CLOCK_MARK)

    # Block pins as ticks across the die edge
    drawn = 0
    for name, pin in design.pins.items():
        if pin["x"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        colour = next((c for prefix, c in PIN_COLOURS if name.startswith(prefix)), (0, 0, 0))
        x, y = design.um(pin["x"]), design.um(pin["y"])
        tick = border / scale
        if x <= die[0] + 1:
            fill(x - tick, y - 0.5 / scale, x + tick / 2, y + 0.5 / scale, colour)
        elif x >= die[2] - 1:
            fill(x - tick / 2, y - 0.5 / scale, x + tick, y + 0.5 / scale, colour)
        elif y <= die[1] + 1:
            fill(x - 0.5 / scale, y - tick, x + 0.5 / scale, y + tick / 2, colour)
        else:
            fill(x - 0.5 / scale, y - tick / 2, x + 0.5 / scale, y + tick, colour)
        drawn += 1

    write_png(args.png, width, height, pixels)
    marked = f", {len(spares)} spare groups and revision rows marked" if args.spares else ""
    marked += f", {len(branch)} SRAM clock cells marked" if args.sram_clock else ""
    print(f"floorplan picture: {cells} cells, {len(macros)} macros, {drawn} pins{marked}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
