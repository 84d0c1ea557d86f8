"""Holds a placed DEF and the flow's settings to the floorplan and scan targets; exits 1 on any fault."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter

from netlist import Def, lef_macros, read_settings
from scan_stitch import SCAN_MASTER, SYNC_FIRST, Connectivity

UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE = (1.9, 2.1)
EDGE_OF_PREFIX = [("pix_", "west"), ("clk_core", "west"), ("win_", "east"), ("reg_", "south"),
                  ("scan_", "south"), ("rst_", "south"), ("clk_reg", "south")]
# DEF orientations: N is R0, FN is MY
UPRIGHT = {"N": "east", "FN": "west"}
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
SPARE = re.compile(r"^(g_spare_(core|reg)\[\d+\]\.u_spare|u_reg_file\.u_revision)\.")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def check_outline(check, design, plan, settings, limits):
    die = [design.um(v) for v in design.die]
    try:
        frozen = [float(v) for v in settings["die_area"].split()]
    except (KeyError, ValueError):
        frozen = []
    if len(frozen) != 4:
        check.fault("outline: the settings give no frozen die_area of four numbers")
    elif [round(v, 3) for v in die] != [round(v, 3) for v in frozen]:
        check.fault(f"outline: DEF die {die} differs from the frozen outline {frozen}")

    # Die area against the specification's limit
    bounds = [g for g in limits.get("goal", []) if g.get("figure") == "die_area_um2" and "max" in g]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if not bounds:
        check.fault("outline: the limits give no die_area_um2 goal")
    elif die_area > bounds[0]["max"]:
        check.fault(f"outline: die area {die_area:,.0f} um2 is over the specification's limit of {bounds[0]['max']:,} um2")

    core = plan["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        check.fault(f"outline: core {width:.1f} x {height:.1f} um is {aspect:.2f}:1, not 2:1")
    if [round(v, 3) for v in die] != [round(v, 3) for v in plan["die"]]:
        check.fault(f"outline: DEF die {die} differs from the plan's {plan['die']}")
    target = float(plan["target_utilization"])
    utilization = (plan["cell_area_um2"] + plan["macro_area_um2"]) / (width * height)
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        check.fault(f"utilization: {100 * utilization:.2f}% at the floorplan, target {100 * target:.0f}%")
    check.note(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({die_area:,.0f} um2), core {width:.2f} x {height:.2f} um, "
               f"utilization at the floorplan {100 * utilization:.2f}%")


def check_macros(check, design, plan, masters):
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    width, height = plan["macro_size"]
    macros = {n: c for n, c in design.components.items() if c["master"] == plan["macro_master"]}
    if len(macros) != 10:
        check.fault(f"macros: {len(macros)} of {plan['macro_master']}, not 10")
        return
    placed = []
    for name, macro in macros.items():
        if macro["status"] not in ("FIXED", "PLACED", "COVER"):
            check.fault(f"macros: {name} is not placed")
            return
        side = UPRIGHT.get(macro["orient"])
        if side is None:
            check.fault(f"macros: {name} stands {macro['orient']}, not upright (N or FN)")
        x, y = design.um(macro["x"]), design.um(macro["y"])
        if abs(y + height - core_y1) > 0.001:
            check.fault(f"macros: {name} is not flush with the north core edge (top at {y + height:.3f})")
        if x < core_x0 - 0.001 or x + width > core_x1 + 0.001:
            check.fault(f"macros: {name} lies outside the core")
        placed.append((x, name, side))
    placed.sort()

    # Facing pairs: west macro mirrored, channel, east macro
    if abs(placed[0][0] - core_x0) > 0.001:
        check.fault(f"macros: the west pair is not flush with the west core edge")
    pairs = [placed[i:i + 2] for i in range(0, len(placed), 2)]
    for index, ((west_x, west, west_side), (east_x, east, east_side)) in enumerate(pairs):
        if west_side != "west" or east_side != "east":
            check.fault(f"macros: pair {index} ({west}, {east}) does not face its channel")
        channel = east_x - (west_x + width)
        if abs(channel - plan["channel_um"]) > 0.001:
            check.fault(f"macros: pair {index} has a {channel:.3f} um channel, not {plan['channel_um']}")
        if index > 0:
            gap = west_x - (pairs[index - 1][1][0] + width)
            if gap < -0.001 or 0.001 < gap < 14.0:
                check.fault(f"macros: {gap:.3f} um between pairs {index - 1} and {index} leaves rows without taps")
    if not all("align" in name for _, name, _ in placed[:2]):
        check.fault("macros: the alignment pair is not at the west end")
    if not all("pool" in name for _, name, _ in placed[2:]):
        check.fault("macros: the pool's banks do not follow the alignment pair eastward")


def check_keepouts(check, design, plan, settings, legal):
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    width, height = plan["macro_size"]
    boxes = []
    for name, macro in design.components.items():
        if macro["master"] == plan["macro_master"] and macro["x"] is not None:
            x, y = design.um(macro["x"]), design.um(macro["y"])
            boxes.append((name, x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    site_width = 0.054
    for row in design.rows:
        x0, y0 = design.um(row["x"]), design.um(row["y"])
        x1 = x0 + row["count"] * site_width
        y1 = y0 + 0.27
        for name, bx0, by0, bx1, by1 in boxes:
            if min(x1, bx1) - max(x0, bx0) > 0.001 and min(y1, by1) - max(y0, by0) > 0.001:
                check.fault(f"keep-out: row {row['name']} enters the halo of {name}")
                return
    if not legal:
        return
    inside = 0
    for name, component in design.components.items():
        if component["master"] == plan["macro_master"] or component["x"] is None:
            continue
        x, y = design.um(component["x"]), design.um(component["y"])
        for _, bx0, by0, bx1, by1 in boxes:
            if bx0 < x < bx1 and by0 < y < by1:
                inside += 1
                if inside <= 3:
                    check.fault(f"keep-out: cell {name} stands in a macro halo")
    if inside > 3:
        check.fault(f"keep-out: {inside} cells in macro halos in all")


def check_pins(check, design, plan):
    die_x1, die_y1 = design.die[2], design.die[3]
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_PIN_LAYER:
                check.fault(f"pins: supply pin {name} is on {pin['layer']}, not {SUPPLY_PIN_LAYER}")
            continue
        edge = next((e for prefix, e in EDGE_OF_PREFIX if name.startswith(prefix)), None)
        if edge is None:
            check.fault(f"pins: {name} has no edge in the plan")
            continue
        if pin["x"] is None:
            check.fault(f"pins: {name} is not placed")
            continue
        distances = {"west": pin["x"], "east": die_x1 - pin["x"], "south": pin["y"], "north": die_y1 - pin["y"]}
        actual = min(distances, key=distances.get)
        if distances[actual] > design.units:
            actual = "inner"
        if actual != edge:
            check.fault(f"pins: {name} is on the {actual} edge, not the {edge}")
        number = layer_number(pin["layer"])
        if number is None or number > TOP_SIGNAL_LAYER:
            check.fault(f"pins: {name} is on {pin['layer']}, above M{TOP_SIGNAL_LAYER}")
    for net in ("VDD", "VSS"):
        if net not in design.pins:
            check.fault(f"pins: no supply pin {net}")


def check_layers(check, design, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if layer_number(high) > TOP_SIGNAL_LAYER or layer_number(low) < 1:
            check.fault(f"layers: {key} {settings[key]} reaches above M{TOP_SIGNAL_LAYER}")
    for net, special in design.special_nets.items():
        if special["use"] not in ("POWER", "GROUND"):
            high = max((layer_number(l) for l in special["layers"]), default=0)
            if high > TOP_SIGNAL_LAYER:
                check.fault(f"layers: special net {net} is routed on M{high}")


def scan_loads(design, connectivity, flops, net, port_out):
    """Scan inputs behind a net, through buffers and repair cells, and whether the scan output is there too."""
    loads, reaches_out = [], False
    pending, visited = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                reaches_out |= pin == port_out
            elif inst in flops and pin == "SI":
                loads.append(inst)
            elif inst not in flops and pin == "A" and design.components[inst]["master"].startswith(("BUF", "HB", "INV", "CKINV")):
                pending.append(connectivity.net_of.get((inst, "Y")))
    return loads, reaches_out


def check_chains(check, design, masters, settings):
    chains = int(settings["scan_chains"])
    connectivity = Connectivity(design, masters)
    flops = {n for n, c in design.components.items() if SCAN_MASTER.match(c["master"])}
    seen = Counter()
    domains_of_chain = {}
    for index in range(chains):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in design.pins or port_out not in design.pins:
            check.fault(f"scan: chain {index} has no ports")
            continue
        net = design.pins[port_in]["net"]
        order = []
        while True:
            loads, reaches_out = scan_loads(design, connectivity, flops, net, port_out)
            if reaches_out and not loads:
                break
            if len(loads) != 1 or reaches_out:
                check.fault(f"scan: chain {index} breaks after {order[-1] if order else port_in} "
                            f"({len(loads)} scan inputs behind net {net})")
                order = None
                break
            flop = loads[0]
            if flop in order:
                check.fault(f"scan: chain {index} loops at {flop}")
                order = None
                break
            order.append(flop)
            net = connectivity.net_of.get((flop, "QN"))
            if net is None:
                check.fault(f"scan: chain {index} ends at {flop} without reaching {port_out}")
                order = None
                break
        if not order:
            if order is not None:
                check.fault(f"scan: chain {index} holds no flip-flop")
            continue
        seen.update(order)
        domains = {connectivity.clock_source(f) for f in order}
        domains_of_chain[index] = domains
        if len(domains) != 1 or None in domains:
            check.fault(f"scan: chain {index} mixes clock domains {sorted(map(str, domains))}")
        if SYNC_FIRST.search(order[-1]):
            check.fault(f"scan: chain {index} ends on a synchroniser's first stage, {order[-1]}")
        check.note(f"chain {index}: {len(order)} flip-flops on {'/'.join(sorted(map(str, domains)))}")
    missing = flops - set(seen)
    twice = [f for f, n in seen.items() if n > 1]
    if missing:
        check.fault(f"scan: {len(missing)} flip-flops on no chain, such as {sorted(missing)[:3]}")
    if twice:
        check.fault(f"scan: {len(twice)} flip-flops on two chains, such as {twice[:3]}")
    plain = [n for n, c in design.components.items() if re.match(r"DFF|DHL|DLL", c["master"])]
    if plain:
        check.fault(f"scan: {len(plain)} flip-flops have no scan twin, such as {plain[:3]}")


def check_spares(check, design, plan, settings):
    """Spare cells and revision ties fixed, clear of the macro halos and of the pins."""
    try:
        clearance = float(settings["spare_pin_clearance"])
    except (KeyError, ValueError):
        check.fault("spare: the settings give no spare_pin_clearance")
        return
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    width, height = plan["macro_size"]
    halos = [(design.um(c["x"]) - halo_x, design.um(c["y"]) - halo_y, design.um(c["x"]) + width + halo_x,
              design.um(c["y"]) + height + halo_y)
             for c in design.components.values() if c["master"] == plan["macro_master"] and c["x"] is not None]
    pins = [(design.um(p["x"]), design.um(p["y"])) for p in design.pins.values()
            if p["use"] not in ("POWER", "GROUND") and p["x"] is not None]
    spares = {n: c for n, c in design.components.items() if SPARE.match(n)}
    if not spares:
        check.fault("spare: no spare cells or revision ties in the design")
        return
    for name, cell in sorted(spares.items()):
        if cell["status"] != "FIXED":
            check.fault(f"spare: {name} is {cell['status'] or 'unplaced'}, not FIXED")
            continue
        x, y = design.um(cell["x"]), design.um(cell["y"])
        if any(bx0 < x < bx1 and by0 < y < by1 for bx0, by0, bx1, by1 in halos):
            check.fault(f"spare: {name} stands in a macro halo")
        near = min(((px - x) ** 2 + (py - y) ** 2) ** 0.5 for px, py in pins)
        if near < clearance:
            check.fault(f"spare: {name} stands {near:.1f} um from a pin, within the {clearance} um keep-out")
    groups = {SPARE.match(n).group(1) for n in spares}
    check.note(f"spare: {len(spares)} cells in {len(groups) - 1} groups and the revision ties, all fixed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="JSON of scripts/floorplan.py")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits, with the die_area_um2 goal")
    parser.add_argument("--legal", action="store_true", help="the DEF is legally placed: cells must avoid halos")
    args = parser.parse_args()

    with open(args.plan) as f:
        plan = json.load(f)
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as f:
        limits = tomllib.load(f)
    design = Def(args.def_file)
    masters = lef_macros(args.lef)
    check = Checker()

    check_outline(check, design, plan, settings, limits)
    check_macros(check, design, plan, masters)
    check_keepouts(check, design, plan, settings, args.legal)
    check_pins(check, design, plan)
    check_layers(check, design, settings)
    check_chains(check, design, masters, settings)
    check_spares(check, design, plan, settings)

    for note in check.notes:
        print(f"note: {note}")
    kinds = Counter(fault.split(":")[0] for fault in check.faults)
    shown = Counter()
    for fault in check.faults:
        kind = fault.split(":")[0]
        shown[kind] += 1
        if shown[kind] <= 10:
            print(f"FAULT {fault}")
        elif shown[kind] == 11:
            print(f"FAULT {kind}: {kinds[kind] - 10} more")
    if check.faults:
        sys.exit(f"floorplan check: {len(check.faults)} faults in {args.def_file}")
    print(f"floorplan check: {args.def_file} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
